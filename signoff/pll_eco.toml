# Written by flow/pll_eco.tcl (make build/flow/13_pll_eco.odb) from the spares that the metal-only
# change of release 2.1 uses, and committed as signoff/pll_eco.toml; sign-off compares the two.

[[crossing]]
scheme = "synchroniser"
from = ["pll_lock"]
to = ["spare_39_flop"]
reason = "the PLL drops and raises lock at any time; two spare flip-flops in the cfg domain, built in metal for release 2.1"

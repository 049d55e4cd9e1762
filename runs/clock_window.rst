Clock tree window of the FRL port registers
===========================================

The 200 ps latency target of the FRL port registers is replaced by the
window that the FRL port budgets leave (specification, Clock trees; design
review W3). ``make check_clock_tree`` now measures, at SS and FF, every FRL
port register against the link tree's mean arrival, and each lane-lock
register against the latest latency that the functional output budget
allows at SS and the earliest that test-mode output hold allows at FF. Both
edges are the register's latency moved by the slack of its output path in
that scene, read from the routed database after extraction and after the
port budgets are read again.

Run on the layout of the fourth sign-off from a clean checkout (layout of
commit 1ca5c93, unchanged since)::

    FRL port registers SS: 56, 217.2 to 246.8 ps, link mean 241.6 ps
    FRL port registers FF: 56, 149.3 to 166.4 ps, link mean 162.3 ps
    FRL output frl_lane_lock[0]  SS link  229.1 ps, at most  231.5; FF scan  215.9 ps, at least  203.5; window at SS 210.8 to 231.5 ps
    FRL output frl_lane_lock[1]  SS link  217.2 ps, at most  231.7; FF scan  209.2 ps, at least  200.1; window at SS 204.0 to 231.7 ps
    FRL output frl_lane_lock[2]  SS link  219.2 ps, at most  233.6; FF scan  210.9 ps, at least  201.7; window at SS 205.8 to 233.6 ps
    FRL output frl_lane_lock[3]  SS link  218.3 ps, at most  232.8; FF scan  209.3 ps, at least  201.4; window at SS 206.8 to 232.8 ps
    check_clock_tree: insertion within 350.0 ps and skew within 80.0 ps in every domain, FRL port registers within 50.0 ps of the link mean and the lane-lock registers inside their window

The insertion and skew lines of every domain are unchanged from the record
Clock tree targets, run d. The check took 2 minutes 22 seconds at eight
threads.

Bad input
---------

``make check_clock_tree_fault`` copies the routed database, swaps the two
clock buffers ahead of the register behind frl_lane_lock[0] for their RVT
twins (same layout, slower), and runs the check on the copy, which must fail
on the functional output budget. It did::

    swapped clkbuf_port_0 from BUFx8_ASAP7_75t_SL to BUFx8_ASAP7_75t_R
    swapped clkbuf_5_5__f__2065_ from BUFx12f_ASAP7_75t_SL to BUFx12f_ASAP7_75t_R
    MISS FRL output register u_lane0.locked$_SDFFE_PP0P_/CLK at 252.7 ps at SS, after 229.5 ps (functional output budget)
    check_clock_tree: 1 misses

A first try moved the register's clock pin onto the clock root net; the
extraction then stopped on the open net (RCX-0577), so the fault keeps the
layout and changes only the cells' threshold voltage. The early edge (test-mode
hold) was not driven to fail by a fault of its own.

# The derivative weywot_ftc_rf: weywot_ftc with its block buffer in two
# register files (specification, section "Derivative weywot_ftc_rf").
include = ["signoff/weywot_ftc_rf.limits.toml"]
design = "designs/weywot_ftc_rf.json"
patience = 3

[files]
synth = "build/weywot_ftc_rf/synth/weywot_ftc.v"
def = "build/weywot_ftc_rf/flow/final.def"
gds = "build/weywot_ftc_rf/flow/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# macros
[[macro]]
name = "fakeregfile_128x64"
lef = "build/weywot_ftc_rf/macros/fakeregfile_128x64.lef"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
lef = "build/weywot_ftc_rf/macros/fakeregfile_64x64.lef"
model = ["rtl/macros/fakeregfile_64x64.sv"]

# scan, added by the flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"

# structure
[[allow]]
what = "constant_output"
names = ["s_axi_rdata[27]", "s_axi_rdata[29]", "s_axi_rdata[31]"]
reason = "no register has a field in these bits, so reads return zero there"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[3]"]
reason = "registers are word aligned, and no register has a writable field in the top byte"

# crossings, test modes first
[[crossing]]
scheme = "other"
modes = ["shift", "capture"]
from = ["link_rst_n", "pix_rst_n", "cfg_rst_n"]
reason = "in scan mode the reset synchronizers are bypassed and the ports drive the domain resets directly from the tester"

[[crossing]]
scheme = "synchroniser"
from = ["pll_lock"]
to = ["u_pll_lock_sync.sync_stage1", "u_pll_lock_cfg_sync.sync_stage1"]
reason = "the PLL raises and drops lock at any time; two flops in the pix domain, and two in the cfg domain for the lock-loss interrupt"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_xfer.dst_idle", "u_config_xfer.src_req", "u_link_snapshot_xfer.dst_idle", "u_link_snapshot_xfer.src_req", "u_pix_snapshot_xfer.dst_idle", "u_pix_snapshot_xfer.src_req", "u_lbuf.rd_gray", "u_lbuf.wr_gray", "u_pq.rd_gray", "u_pq.wr_gray"]
reason = "four-phase request and acknowledge of the handshakes, and Gray-coded queue pointers, each through two flops"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["link_rst_n"]
to = ["u_link_rst_sync.sync_stage1", "u_link_rst_sync.sync_stage2"]
reason = "asynchronous assertion, release through the link reset synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["pix_rst_n"]
to = ["u_pix_rst_sync.sync_stage1", "u_pix_rst_sync.sync_stage2"]
reason = "asynchronous assertion, release through the pix reset synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["cfg_rst_n"]
to = ["u_cfg_rst_sync.sync_stage1", "u_cfg_rst_sync.sync_stage2"]
reason = "asynchronous assertion, release through the cfg reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_link_rst_sync.sync_stage2", "u_pix_rst_sync.sync_stage2", "u_lbuf.rd_running", "u_lbuf.wr_running", "u_pq.rd_running", "u_pq.wr_running"]
reason = "a domain's reset seen by its peers through two-flop synchronizers, which empty the queues and resend the configuration"

[[crossing]]
scheme = "qualified"
from = ["u_config_xfer.src_hold", "u_link_snapshot_xfer.src_hold", "u_pix_snapshot_xfer.src_hold"]
reason = "held source words of the handshakes, taken under the synchronized request"


include = "signoff/weywot_ftc.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/weywot_ftc.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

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
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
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
to = ["u_pll_lock_sync.sync_stage1"]
reason = "the PLL raises lock at any time; two flops in the pix domain"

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

# The splitter feeds the block from its bumps: 16 um pads on a 50 um pitch
# for each rail, the VSS array 25 um from the VDD array. Each pad is modelled
# as points every 4 um along the M9 strap under it.
[power]
sources.VDD = [["M9", 33.480, 23.320], ["M9", 33.480, 27.320], ["M9", 33.480, 31.320], ["M9", 33.480, 35.320], ["M9", 33.480, 39.320], ["M9", 33.480, 73.320], ["M9", 33.480, 77.320], ["M9", 33.480, 81.320], ["M9", 33.480, 85.320], ["M9", 33.480, 89.320], ["M9", 33.480, 123.320], ["M9", 33.480, 127.320], ["M9", 33.480, 131.320], ["M9", 33.480, 135.320], ["M9", 83.480, 23.320], ["M9", 83.480, 27.320], ["M9", 83.480, 31.320], ["M9", 83.480, 35.320], ["M9", 83.480, 39.320], ["M9", 83.480, 73.320], ["M9", 83.480, 77.320], ["M9", 83.480, 81.320], ["M9", 83.480, 85.320], ["M9", 83.480, 89.320], ["M9", 83.480, 123.320], ["M9", 83.480, 127.320], ["M9", 83.480, 131.320], ["M9", 83.480, 135.320], ["M9", 133.480, 23.320], ["M9", 133.480, 27.320], ["M9", 133.480, 31.320], ["M9", 133.480, 35.320], ["M9", 133.480, 39.320], ["M9", 133.480, 73.320], ["M9", 133.480, 77.320], ["M9", 133.480, 81.320], ["M9", 133.480, 85.320], ["M9", 133.480, 89.320], ["M9", 133.480, 123.320], ["M9", 133.480, 127.320], ["M9", 133.480, 131.320], ["M9", 133.480, 135.320], ["M9", 183.480, 23.320], ["M9", 183.480, 27.320], ["M9", 183.480, 31.320], ["M9", 183.480, 35.320], ["M9", 183.480, 39.320], ["M9", 183.480, 73.320], ["M9", 183.480, 77.320], ["M9", 183.480, 81.320], ["M9", 183.480, 85.320], ["M9", 183.480, 89.320], ["M9", 183.480, 123.320], ["M9", 183.480, 127.320], ["M9", 183.480, 131.320], ["M9", 183.480, 135.320]]
sources.VSS = [["M9", 8.480, 6.320], ["M9", 8.480, 10.320], ["M9", 8.480, 14.320], ["M9", 8.480, 48.320], ["M9", 8.480, 52.320], ["M9", 8.480, 56.320], ["M9", 8.480, 60.320], ["M9", 8.480, 64.320], ["M9", 8.480, 98.320], ["M9", 8.480, 102.320], ["M9", 8.480, 106.320], ["M9", 8.480, 110.320], ["M9", 8.480, 114.320], ["M9", 58.480, 6.320], ["M9", 58.480, 10.320], ["M9", 58.480, 14.320], ["M9", 58.480, 48.320], ["M9", 58.480, 52.320], ["M9", 58.480, 56.320], ["M9", 58.480, 60.320], ["M9", 58.480, 64.320], ["M9", 58.480, 98.320], ["M9", 58.480, 102.320], ["M9", 58.480, 106.320], ["M9", 58.480, 110.320], ["M9", 58.480, 114.320], ["M9", 108.480, 6.320], ["M9", 108.480, 10.320], ["M9", 108.480, 14.320], ["M9", 108.480, 48.320], ["M9", 108.480, 52.320], ["M9", 108.480, 56.320], ["M9", 108.480, 60.320], ["M9", 108.480, 64.320], ["M9", 108.480, 98.320], ["M9", 108.480, 102.320], ["M9", 108.480, 106.320], ["M9", 108.480, 110.320], ["M9", 108.480, 114.320], ["M9", 158.480, 6.320], ["M9", 158.480, 10.320], ["M9", 158.480, 14.320], ["M9", 158.480, 48.320], ["M9", 158.480, 52.320], ["M9", 158.480, 56.320], ["M9", 158.480, 60.320], ["M9", 158.480, 64.320], ["M9", 158.480, 98.320], ["M9", 158.480, 102.320], ["M9", 158.480, 106.320], ["M9", 158.480, 110.320], ["M9", 158.480, 114.320]]

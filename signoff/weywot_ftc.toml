include = ["signoff/weywot_ftc.limits.toml"]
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
lef = "build/macros/fakeregfile_128x64.lef"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
lef = "build/macros/fakeregfile_64x64.lef"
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

# The splitter feeds the block from its bumps: 16 um pads on a 50 um pitch
# for each rail, the VSS array 25 um from the VDD array. Each pad is modelled
# as points every 2 um along each M9 strap of its rail under it. The two
# source lists are written by flow/drop.tcl (make drop, into
# build/flow/power_sources.toml) from the routed grid and copied here.
[power]
sources.VDD = [["M9", 37.280, 24.120], ["M9", 37.280, 26.120], ["M9", 37.280, 28.120], ["M9", 37.280, 30.120], ["M9", 37.280, 32.120], ["M9", 37.280, 34.120], ["M9", 37.280, 36.120], ["M9", 37.280, 38.120], ["M9", 30.880, 24.120], ["M9", 30.880, 26.120], ["M9", 30.880, 28.120], ["M9", 30.880, 30.120], ["M9", 30.880, 32.120], ["M9", 30.880, 34.120], ["M9", 30.880, 36.120], ["M9", 30.880, 38.120], ["M9", 37.280, 74.120], ["M9", 37.280, 76.120], ["M9", 37.280, 78.120], ["M9", 37.280, 80.120], ["M9", 37.280, 82.120], ["M9", 37.280, 84.120], ["M9", 37.280, 86.120], ["M9", 37.280, 88.120], ["M9", 30.880, 74.120], ["M9", 30.880, 76.120], ["M9", 30.880, 78.120], ["M9", 30.880, 80.120], ["M9", 30.880, 82.120], ["M9", 30.880, 84.120], ["M9", 30.880, 86.120], ["M9", 30.880, 88.120], ["M9", 37.280, 124.120], ["M9", 37.280, 126.120], ["M9", 37.280, 128.120], ["M9", 37.280, 130.120], ["M9", 37.280, 132.120], ["M9", 37.280, 134.120], ["M9", 37.280, 136.120], ["M9", 30.880, 124.120], ["M9", 30.880, 126.120], ["M9", 30.880, 128.120], ["M9", 30.880, 130.120], ["M9", 30.880, 132.120], ["M9", 30.880, 134.120], ["M9", 30.880, 136.120], ["M9", 88.480, 24.120], ["M9", 88.480, 26.120], ["M9", 88.480, 28.120], ["M9", 88.480, 30.120], ["M9", 88.480, 32.120], ["M9", 88.480, 34.120], ["M9", 88.480, 36.120], ["M9", 88.480, 38.120], ["M9", 82.080, 24.120], ["M9", 82.080, 26.120], ["M9", 82.080, 28.120], ["M9", 82.080, 30.120], ["M9", 82.080, 32.120], ["M9", 82.080, 34.120], ["M9", 82.080, 36.120], ["M9", 82.080, 38.120], ["M9", 75.680, 24.120], ["M9", 75.680, 26.120], ["M9", 75.680, 28.120], ["M9", 75.680, 30.120], ["M9", 75.680, 32.120], ["M9", 75.680, 34.120], ["M9", 75.680, 36.120], ["M9", 75.680, 38.120], ["M9", 88.480, 74.120], ["M9", 88.480, 76.120], ["M9", 88.480, 78.120], ["M9", 88.480, 80.120], ["M9", 88.480, 82.120], ["M9", 88.480, 84.120], ["M9", 88.480, 86.120], ["M9", 88.480, 88.120], ["M9", 82.080, 74.120], ["M9", 82.080, 76.120], ["M9", 82.080, 78.120], ["M9", 82.080, 80.120], ["M9", 82.080, 82.120], ["M9", 82.080, 84.120], ["M9", 82.080, 86.120], ["M9", 82.080, 88.120], ["M9", 75.680, 74.120], ["M9", 75.680, 76.120], ["M9", 75.680, 78.120], ["M9", 75.680, 80.120], ["M9", 75.680, 82.120], ["M9", 75.680, 84.120], ["M9", 75.680, 86.120], ["M9", 75.680, 88.120], ["M9", 88.480, 124.120], ["M9", 88.480, 126.120], ["M9", 88.480, 128.120], ["M9", 88.480, 130.120], ["M9", 88.480, 132.120], ["M9", 88.480, 134.120], ["M9", 88.480, 136.120], ["M9", 82.080, 124.120], ["M9", 82.080, 126.120], ["M9", 82.080, 128.120], ["M9", 82.080, 130.120], ["M9", 82.080, 132.120], ["M9", 82.080, 134.120], ["M9", 82.080, 136.120], ["M9", 75.680, 124.120], ["M9", 75.680, 126.120], ["M9", 75.680, 128.120], ["M9", 75.680, 130.120], ["M9", 75.680, 132.120], ["M9", 75.680, 134.120], ["M9", 75.680, 136.120], ["M9", 139.680, 24.120], ["M9", 139.680, 26.120], ["M9", 139.680, 28.120], ["M9", 139.680, 30.120], ["M9", 139.680, 32.120], ["M9", 139.680, 34.120], ["M9", 139.680, 36.120], ["M9", 139.680, 38.120], ["M9", 133.280, 24.120], ["M9", 133.280, 26.120], ["M9", 133.280, 28.120], ["M9", 133.280, 30.120], ["M9", 133.280, 32.120], ["M9", 133.280, 34.120], ["M9", 133.280, 36.120], ["M9", 133.280, 38.120], ["M9", 126.880, 24.120], ["M9", 126.880, 26.120], ["M9", 126.880, 28.120], ["M9", 126.880, 30.120], ["M9", 126.880, 32.120], ["M9", 126.880, 34.120], ["M9", 126.880, 36.120], ["M9", 126.880, 38.120], ["M9", 139.680, 74.120], ["M9", 139.680, 76.120], ["M9", 139.680, 78.120], ["M9", 139.680, 80.120], ["M9", 139.680, 82.120], ["M9", 139.680, 84.120], ["M9", 139.680, 86.120], ["M9", 139.680, 88.120], ["M9", 133.280, 74.120], ["M9", 133.280, 76.120], ["M9", 133.280, 78.120], ["M9", 133.280, 80.120], ["M9", 133.280, 82.120], ["M9", 133.280, 84.120], ["M9", 133.280, 86.120], ["M9", 133.280, 88.120], ["M9", 126.880, 74.120], ["M9", 126.880, 76.120], ["M9", 126.880, 78.120], ["M9", 126.880, 80.120], ["M9", 126.880, 82.120], ["M9", 126.880, 84.120], ["M9", 126.880, 86.120], ["M9", 126.880, 88.120], ["M9", 139.680, 124.120], ["M9", 139.680, 126.120], ["M9", 139.680, 128.120], ["M9", 139.680, 130.120], ["M9", 139.680, 132.120], ["M9", 139.680, 134.120], ["M9", 139.680, 136.120], ["M9", 133.280, 124.120], ["M9", 133.280, 126.120], ["M9", 133.280, 128.120], ["M9", 133.280, 130.120], ["M9", 133.280, 132.120], ["M9", 133.280, 134.120], ["M9", 133.280, 136.120], ["M9", 126.880, 124.120], ["M9", 126.880, 126.120], ["M9", 126.880, 128.120], ["M9", 126.880, 130.120], ["M9", 126.880, 132.120], ["M9", 126.880, 134.120], ["M9", 126.880, 136.120], ["M9", 190.880, 24.120], ["M9", 190.880, 26.120], ["M9", 190.880, 28.120], ["M9", 190.880, 30.120], ["M9", 190.880, 32.120], ["M9", 190.880, 34.120], ["M9", 190.880, 36.120], ["M9", 190.880, 38.120], ["M9", 184.480, 24.120], ["M9", 184.480, 26.120], ["M9", 184.480, 28.120], ["M9", 184.480, 30.120], ["M9", 184.480, 32.120], ["M9", 184.480, 34.120], ["M9", 184.480, 36.120], ["M9", 184.480, 38.120], ["M9", 178.080, 24.120], ["M9", 178.080, 26.120], ["M9", 178.080, 28.120], ["M9", 178.080, 30.120], ["M9", 178.080, 32.120], ["M9", 178.080, 34.120], ["M9", 178.080, 36.120], ["M9", 178.080, 38.120], ["M9", 190.880, 74.120], ["M9", 190.880, 76.120], ["M9", 190.880, 78.120], ["M9", 190.880, 80.120], ["M9", 190.880, 82.120], ["M9", 190.880, 84.120], ["M9", 190.880, 86.120], ["M9", 190.880, 88.120], ["M9", 184.480, 74.120], ["M9", 184.480, 76.120], ["M9", 184.480, 78.120], ["M9", 184.480, 80.120], ["M9", 184.480, 82.120], ["M9", 184.480, 84.120], ["M9", 184.480, 86.120], ["M9", 184.480, 88.120], ["M9", 178.080, 74.120], ["M9", 178.080, 76.120], ["M9", 178.080, 78.120], ["M9", 178.080, 80.120], ["M9", 178.080, 82.120], ["M9", 178.080, 84.120], ["M9", 178.080, 86.120], ["M9", 178.080, 88.120], ["M9", 190.880, 124.120], ["M9", 190.880, 126.120], ["M9", 190.880, 128.120], ["M9", 190.880, 130.120], ["M9", 190.880, 132.120], ["M9", 190.880, 134.120], ["M9", 190.880, 136.120], ["M9", 184.480, 124.120], ["M9", 184.480, 126.120], ["M9", 184.480, 128.120], ["M9", 184.480, 130.120], ["M9", 184.480, 132.120], ["M9", 184.480, 134.120], ["M9", 184.480, 136.120], ["M9", 178.080, 124.120], ["M9", 178.080, 126.120], ["M9", 178.080, 128.120], ["M9", 178.080, 130.120], ["M9", 178.080, 132.120], ["M9", 178.080, 134.120], ["M9", 178.080, 136.120]]
sources.VSS = [["M9", 14.880, 5.111], ["M9", 14.880, 7.111], ["M9", 14.880, 9.111], ["M9", 14.880, 11.111], ["M9", 14.880, 13.111], ["M9", 8.480, 5.111], ["M9", 8.480, 7.111], ["M9", 8.480, 9.111], ["M9", 8.480, 11.111], ["M9", 8.480, 13.111], ["M9", 14.880, 49.120], ["M9", 14.880, 51.120], ["M9", 14.880, 53.120], ["M9", 14.880, 55.120], ["M9", 14.880, 57.120], ["M9", 14.880, 59.120], ["M9", 14.880, 61.120], ["M9", 14.880, 63.120], ["M9", 8.480, 49.120], ["M9", 8.480, 51.120], ["M9", 8.480, 53.120], ["M9", 8.480, 55.120], ["M9", 8.480, 57.120], ["M9", 8.480, 59.120], ["M9", 8.480, 61.120], ["M9", 8.480, 63.120], ["M9", 14.880, 99.120], ["M9", 14.880, 101.120], ["M9", 14.880, 103.120], ["M9", 14.880, 105.120], ["M9", 14.880, 107.120], ["M9", 14.880, 109.120], ["M9", 14.880, 111.120], ["M9", 14.880, 113.120], ["M9", 8.480, 99.120], ["M9", 8.480, 101.120], ["M9", 8.480, 103.120], ["M9", 8.480, 105.120], ["M9", 8.480, 107.120], ["M9", 8.480, 109.120], ["M9", 8.480, 111.120], ["M9", 8.480, 113.120], ["M9", 66.080, 5.111], ["M9", 66.080, 7.111], ["M9", 66.080, 9.111], ["M9", 66.080, 11.111], ["M9", 66.080, 13.111], ["M9", 59.680, 5.111], ["M9", 59.680, 7.111], ["M9", 59.680, 9.111], ["M9", 59.680, 11.111], ["M9", 59.680, 13.111], ["M9", 53.280, 5.111], ["M9", 53.280, 7.111], ["M9", 53.280, 9.111], ["M9", 53.280, 11.111], ["M9", 53.280, 13.111], ["M9", 66.080, 49.120], ["M9", 66.080, 51.120], ["M9", 66.080, 53.120], ["M9", 66.080, 55.120], ["M9", 66.080, 57.120], ["M9", 66.080, 59.120], ["M9", 66.080, 61.120], ["M9", 66.080, 63.120], ["M9", 59.680, 49.120], ["M9", 59.680, 51.120], ["M9", 59.680, 53.120], ["M9", 59.680, 55.120], ["M9", 59.680, 57.120], ["M9", 59.680, 59.120], ["M9", 59.680, 61.120], ["M9", 59.680, 63.120], ["M9", 53.280, 49.120], ["M9", 53.280, 51.120], ["M9", 53.280, 53.120], ["M9", 53.280, 55.120], ["M9", 53.280, 57.120], ["M9", 53.280, 59.120], ["M9", 53.280, 61.120], ["M9", 53.280, 63.120], ["M9", 66.080, 99.120], ["M9", 66.080, 101.120], ["M9", 66.080, 103.120], ["M9", 66.080, 105.120], ["M9", 66.080, 107.120], ["M9", 66.080, 109.120], ["M9", 66.080, 111.120], ["M9", 66.080, 113.120], ["M9", 59.680, 99.120], ["M9", 59.680, 101.120], ["M9", 59.680, 103.120], ["M9", 59.680, 105.120], ["M9", 59.680, 107.120], ["M9", 59.680, 109.120], ["M9", 59.680, 111.120], ["M9", 59.680, 113.120], ["M9", 53.280, 99.120], ["M9", 53.280, 101.120], ["M9", 53.280, 103.120], ["M9", 53.280, 105.120], ["M9", 53.280, 107.120], ["M9", 53.280, 109.120], ["M9", 53.280, 111.120], ["M9", 53.280, 113.120], ["M9", 110.880, 5.111], ["M9", 110.880, 7.111], ["M9", 110.880, 9.111], ["M9", 110.880, 11.111], ["M9", 110.880, 13.111], ["M9", 104.480, 5.111], ["M9", 104.480, 7.111], ["M9", 104.480, 9.111], ["M9", 104.480, 11.111], ["M9", 104.480, 13.111], ["M9", 110.880, 49.120], ["M9", 110.880, 51.120], ["M9", 110.880, 53.120], ["M9", 110.880, 55.120], ["M9", 110.880, 57.120], ["M9", 110.880, 59.120], ["M9", 110.880, 61.120], ["M9", 110.880, 63.120], ["M9", 104.480, 49.120], ["M9", 104.480, 51.120], ["M9", 104.480, 53.120], ["M9", 104.480, 55.120], ["M9", 104.480, 57.120], ["M9", 104.480, 59.120], ["M9", 104.480, 61.120], ["M9", 104.480, 63.120], ["M9", 110.880, 99.120], ["M9", 110.880, 101.120], ["M9", 110.880, 103.120], ["M9", 110.880, 105.120], ["M9", 110.880, 107.120], ["M9", 110.880, 109.120], ["M9", 110.880, 111.120], ["M9", 110.880, 113.120], ["M9", 104.480, 99.120], ["M9", 104.480, 101.120], ["M9", 104.480, 103.120], ["M9", 104.480, 105.120], ["M9", 104.480, 107.120], ["M9", 104.480, 109.120], ["M9", 104.480, 111.120], ["M9", 104.480, 113.120], ["M9", 162.080, 5.111], ["M9", 162.080, 7.111], ["M9", 162.080, 9.111], ["M9", 162.080, 11.111], ["M9", 162.080, 13.111], ["M9", 155.680, 5.111], ["M9", 155.680, 7.111], ["M9", 155.680, 9.111], ["M9", 155.680, 11.111], ["M9", 155.680, 13.111], ["M9", 162.080, 49.120], ["M9", 162.080, 51.120], ["M9", 162.080, 53.120], ["M9", 162.080, 55.120], ["M9", 162.080, 57.120], ["M9", 162.080, 59.120], ["M9", 162.080, 61.120], ["M9", 162.080, 63.120], ["M9", 155.680, 49.120], ["M9", 155.680, 51.120], ["M9", 155.680, 53.120], ["M9", 155.680, 55.120], ["M9", 155.680, 57.120], ["M9", 155.680, 59.120], ["M9", 155.680, 61.120], ["M9", 155.680, 63.120], ["M9", 162.080, 99.120], ["M9", 162.080, 101.120], ["M9", 162.080, 103.120], ["M9", 162.080, 105.120], ["M9", 162.080, 107.120], ["M9", 162.080, 109.120], ["M9", 162.080, 111.120], ["M9", 162.080, 113.120], ["M9", 155.680, 99.120], ["M9", 155.680, 101.120], ["M9", 155.680, 103.120], ["M9", 155.680, 105.120], ["M9", 155.680, 107.120], ["M9", 155.680, 109.120], ["M9", 155.680, 111.120], ["M9", 155.680, 113.120], ["M9", 206.880, 5.111], ["M9", 206.880, 7.111], ["M9", 206.880, 9.111], ["M9", 206.880, 11.111], ["M9", 206.880, 13.111], ["M9", 206.880, 49.120], ["M9", 206.880, 51.120], ["M9", 206.880, 53.120], ["M9", 206.880, 55.120], ["M9", 206.880, 57.120], ["M9", 206.880, 59.120], ["M9", 206.880, 61.120], ["M9", 206.880, 63.120], ["M9", 206.880, 99.120], ["M9", 206.880, 101.120], ["M9", 206.880, 103.120], ["M9", 206.880, 105.120], ["M9", 206.880, 107.120], ["M9", 206.880, 109.120], ["M9", 206.880, 111.120], ["M9", 206.880, 113.120]]

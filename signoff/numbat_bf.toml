include = "signoff/numbat_bf.limits.toml"
design = "designs/numbat_bf.json"

# The top's build folder: numbat_bf for release 1.1, numbat_bf_1_2 for release 1.2
# (signoff run ... -D top=numbat_bf_1_2, as make numbat_bf-signoff TOP_RELEASE=1.2 passes it).
[vars]
top = "numbat_bf"

[files]
synth = "build/$top/1_synth.v"
odb = "build/$top/6_final.odb"
gds = "build/$top/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/numbat_bf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/numbat_bf_shift.sdc"]

[[macro]]
name = "nbf_tile"
lef = "build/nbf_tile/nbf_tile.lef"
gds = "build/nbf_tile/6_final.gds"
lib = { slow = "build/nbf_tile/nbf_tile_slow.lib", typical = "build/nbf_tile/nbf_tile_typ.lib", fast = "build/nbf_tile/nbf_tile_fast.lib" }

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "smp_*"
modes = ["shift"]
input_ns = [0.0, 3.3]

[[timing.port]]
name = "beam_*"
modes = ["shift"]
output_ns = [0.0, 3.7]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the main reset is asynchronous and reaches only the two flops of the reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ctrl.u_ahb_slave.req"]
reason = "the fabric's request of the four-phase register handshake"

[[crossing]]
scheme = "qualified"
from = ["u_ctrl.u_ahb_slave.held_table", "u_ctrl.u_ahb_slave.held_index", "u_ctrl.u_ahb_slave.held_write", "u_ctrl.u_ahb_slave.held_wdata"]
reason = "address, write flag and data are held while the request is high, and clk samples them only after the request's synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ctrl.u_reg_access.ack"]
reason = "the acknowledgement of the four-phase register handshake"

[[crossing]]
scheme = "qualified"
from = ["u_ctrl.u_reg_access.ack_rdata", "u_ctrl.u_reg_access.ack_error"]
reason = "read data and error flag are held while the acknowledgement is high, and hclk samples them only after its synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ctrl.u_reset_sync.main_rst"]
reason = "the main reset state, seen by the AHB slave so that it answers ERROR while the main domain is in reset"

[[inserted]]
hold = { scan_en = 0, "nbf_tile/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin and stitches the chains, through the tiles, after placement; the tile's RTL leaves scan_in unread, so its value there is free"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the slave takes a transfer on HTRANS[1] alone, since NONSEQ and SEQ are handled alike and BUSY like IDLE"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each main-domain chain enters its tile through a lockup latch, open while clk is low, with its reset tied inactive"

# The chip's TopMetal2 straps cross the block every 50 um, VDD and VSS alternating, so each
# net is fed every 100 um along each of the block's own TopMetal1 straps.
[power]
mode = "func"
# feed points, written by flow/numbat_bf/power_sources.tcl
sources.VDD = [["TopMetal1", 61.00, 36.34], ["TopMetal1", 61.00, 136.34], ["TopMetal1", 61.00, 236.34], ["TopMetal1", 61.00, 336.34], ["TopMetal1", 61.00, 436.34], ["TopMetal1", 61.00, 536.34], ["TopMetal1", 61.00, 636.34], ["TopMetal1", 61.00, 736.34], ["TopMetal1", 61.00, 836.34], ["TopMetal1", 61.00, 936.34], ["TopMetal1", 61.00, 1036.34], ["TopMetal1", 61.00, 1136.34], ["TopMetal1", 61.00, 1236.34], ["TopMetal1", 61.00, 1336.34], ["TopMetal1", 61.00, 1436.34], ["TopMetal1", 61.00, 1536.34], ["TopMetal1", 136.60, 36.34], ["TopMetal1", 136.60, 136.34], ["TopMetal1", 136.60, 236.34], ["TopMetal1", 136.60, 336.34], ["TopMetal1", 136.60, 436.34], ["TopMetal1", 136.60, 536.34], ["TopMetal1", 136.60, 636.34], ["TopMetal1", 136.60, 736.34], ["TopMetal1", 136.60, 836.34], ["TopMetal1", 136.60, 936.34], ["TopMetal1", 136.60, 1036.34], ["TopMetal1", 136.60, 1136.34], ["TopMetal1", 136.60, 1236.34], ["TopMetal1", 136.60, 1336.34], ["TopMetal1", 136.60, 1436.34], ["TopMetal1", 136.60, 1536.34], ["TopMetal1", 212.20, 36.34], ["TopMetal1", 212.20, 136.34], ["TopMetal1", 212.20, 236.34], ["TopMetal1", 212.20, 336.34], ["TopMetal1", 212.20, 436.34], ["TopMetal1", 212.20, 536.34], ["TopMetal1", 212.20, 636.34], ["TopMetal1", 212.20, 736.34], ["TopMetal1", 212.20, 836.34], ["TopMetal1", 212.20, 936.34], ["TopMetal1", 212.20, 1036.34], ["TopMetal1", 212.20, 1136.34], ["TopMetal1", 212.20, 1236.34], ["TopMetal1", 212.20, 1336.34], ["TopMetal1", 212.20, 1436.34], ["TopMetal1", 212.20, 1536.34], ["TopMetal1", 287.80, 36.34], ["TopMetal1", 287.80, 136.34], ["TopMetal1", 287.80, 236.34], ["TopMetal1", 287.80, 336.34], ["TopMetal1", 287.80, 436.34], ["TopMetal1", 287.80, 536.34], ["TopMetal1", 287.80, 636.34], ["TopMetal1", 287.80, 736.34], ["TopMetal1", 287.80, 836.34], ["TopMetal1", 287.80, 936.34], ["TopMetal1", 287.80, 1036.34], ["TopMetal1", 287.80, 1136.34], ["TopMetal1", 287.80, 1236.34], ["TopMetal1", 287.80, 1336.34], ["TopMetal1", 287.80, 1436.34], ["TopMetal1", 287.80, 1536.34], ["TopMetal1", 363.40, 36.34], ["TopMetal1", 363.40, 136.34], ["TopMetal1", 363.40, 236.34], ["TopMetal1", 363.40, 336.34], ["TopMetal1", 363.40, 436.34], ["TopMetal1", 363.40, 536.34], ["TopMetal1", 363.40, 636.34], ["TopMetal1", 363.40, 736.34], ["TopMetal1", 363.40, 836.34], ["TopMetal1", 363.40, 936.34], ["TopMetal1", 363.40, 1036.34], ["TopMetal1", 363.40, 1136.34], ["TopMetal1", 363.40, 1236.34], ["TopMetal1", 363.40, 1336.34], ["TopMetal1", 363.40, 1436.34], ["TopMetal1", 363.40, 1536.34], ["TopMetal1", 439.00, 36.34], ["TopMetal1", 439.00, 136.34], ["TopMetal1", 439.00, 236.34], ["TopMetal1", 439.00, 336.34], ["TopMetal1", 439.00, 436.34], ["TopMetal1", 439.00, 536.34], ["TopMetal1", 439.00, 636.34], ["TopMetal1", 439.00, 736.34], ["TopMetal1", 439.00, 836.34], ["TopMetal1", 439.00, 936.34], ["TopMetal1", 439.00, 1036.34], ["TopMetal1", 439.00, 1136.34], ["TopMetal1", 439.00, 1236.34], ["TopMetal1", 439.00, 1336.34], ["TopMetal1", 439.00, 1436.34], ["TopMetal1", 439.00, 1536.34], ["TopMetal1", 514.60, 36.34], ["TopMetal1", 514.60, 136.34], ["TopMetal1", 514.60, 236.34], ["TopMetal1", 514.60, 336.34], ["TopMetal1", 514.60, 436.34], ["TopMetal1", 514.60, 536.34], ["TopMetal1", 514.60, 636.34], ["TopMetal1", 514.60, 736.34], ["TopMetal1", 514.60, 836.34], ["TopMetal1", 514.60, 936.34], ["TopMetal1", 514.60, 1036.34], ["TopMetal1", 514.60, 1136.34], ["TopMetal1", 514.60, 1236.34], ["TopMetal1", 514.60, 1336.34], ["TopMetal1", 514.60, 1436.34], ["TopMetal1", 514.60, 1536.34], ["TopMetal1", 590.20, 36.34], ["TopMetal1", 590.20, 136.34], ["TopMetal1", 590.20, 236.34], ["TopMetal1", 590.20, 336.34], ["TopMetal1", 590.20, 436.34], ["TopMetal1", 590.20, 536.34], ["TopMetal1", 590.20, 636.34], ["TopMetal1", 590.20, 736.34], ["TopMetal1", 590.20, 836.34], ["TopMetal1", 590.20, 936.34], ["TopMetal1", 590.20, 1036.34], ["TopMetal1", 590.20, 1136.34], ["TopMetal1", 590.20, 1236.34], ["TopMetal1", 590.20, 1336.34], ["TopMetal1", 590.20, 1436.34], ["TopMetal1", 590.20, 1536.34], ["TopMetal1", 665.80, 36.34], ["TopMetal1", 665.80, 136.34], ["TopMetal1", 665.80, 236.34], ["TopMetal1", 665.80, 336.34], ["TopMetal1", 665.80, 436.34], ["TopMetal1", 665.80, 536.34], ["TopMetal1", 665.80, 636.34], ["TopMetal1", 665.80, 736.34], ["TopMetal1", 665.80, 836.34], ["TopMetal1", 665.80, 936.34], ["TopMetal1", 665.80, 1036.34], ["TopMetal1", 665.80, 1136.34], ["TopMetal1", 665.80, 1236.34], ["TopMetal1", 665.80, 1336.34], ["TopMetal1", 665.80, 1436.34], ["TopMetal1", 665.80, 1536.34], ["TopMetal1", 741.40, 36.34], ["TopMetal1", 741.40, 136.34], ["TopMetal1", 741.40, 236.34], ["TopMetal1", 741.40, 336.34], ["TopMetal1", 741.40, 436.34], ["TopMetal1", 741.40, 536.34], ["TopMetal1", 741.40, 636.34], ["TopMetal1", 741.40, 736.34], ["TopMetal1", 741.40, 836.34], ["TopMetal1", 741.40, 936.34], ["TopMetal1", 741.40, 1036.34], ["TopMetal1", 741.40, 1136.34], ["TopMetal1", 741.40, 1236.34], ["TopMetal1", 741.40, 1336.34], ["TopMetal1", 741.40, 1436.34], ["TopMetal1", 741.40, 1536.34], ["TopMetal1", 817.00, 36.34], ["TopMetal1", 817.00, 136.34], ["TopMetal1", 817.00, 236.34], ["TopMetal1", 817.00, 336.34], ["TopMetal1", 817.00, 436.34], ["TopMetal1", 817.00, 536.34], ["TopMetal1", 817.00, 636.34], ["TopMetal1", 817.00, 736.34], ["TopMetal1", 817.00, 836.34], ["TopMetal1", 817.00, 936.34], ["TopMetal1", 817.00, 1036.34], ["TopMetal1", 817.00, 1136.34], ["TopMetal1", 817.00, 1236.34], ["TopMetal1", 817.00, 1336.34], ["TopMetal1", 817.00, 1436.34], ["TopMetal1", 817.00, 1536.34], ["TopMetal1", 892.60, 36.34], ["TopMetal1", 892.60, 136.34], ["TopMetal1", 892.60, 236.34], ["TopMetal1", 892.60, 336.34], ["TopMetal1", 892.60, 436.34], ["TopMetal1", 892.60, 536.34], ["TopMetal1", 892.60, 636.34], ["TopMetal1", 892.60, 736.34], ["TopMetal1", 892.60, 836.34], ["TopMetal1", 892.60, 936.34], ["TopMetal1", 892.60, 1036.34], ["TopMetal1", 892.60, 1136.34], ["TopMetal1", 892.60, 1236.34], ["TopMetal1", 892.60, 1336.34], ["TopMetal1", 892.60, 1436.34], ["TopMetal1", 892.60, 1536.34], ["TopMetal1", 968.20, 36.34], ["TopMetal1", 968.20, 136.34], ["TopMetal1", 968.20, 236.34], ["TopMetal1", 968.20, 336.34], ["TopMetal1", 968.20, 436.34], ["TopMetal1", 968.20, 536.34], ["TopMetal1", 968.20, 636.34], ["TopMetal1", 968.20, 736.34], ["TopMetal1", 968.20, 836.34], ["TopMetal1", 968.20, 936.34], ["TopMetal1", 968.20, 1036.34], ["TopMetal1", 968.20, 1136.34], ["TopMetal1", 968.20, 1236.34], ["TopMetal1", 968.20, 1336.34], ["TopMetal1", 968.20, 1436.34], ["TopMetal1", 968.20, 1536.34], ["TopMetal1", 1043.80, 36.34], ["TopMetal1", 1043.80, 136.34], ["TopMetal1", 1043.80, 236.34], ["TopMetal1", 1043.80, 336.34], ["TopMetal1", 1043.80, 436.34], ["TopMetal1", 1043.80, 536.34], ["TopMetal1", 1043.80, 636.34], ["TopMetal1", 1043.80, 736.34], ["TopMetal1", 1043.80, 836.34], ["TopMetal1", 1043.80, 936.34], ["TopMetal1", 1043.80, 1036.34], ["TopMetal1", 1043.80, 1136.34], ["TopMetal1", 1043.80, 1236.34], ["TopMetal1", 1043.80, 1336.34], ["TopMetal1", 1043.80, 1436.34], ["TopMetal1", 1043.80, 1536.34], ["TopMetal1", 1119.40, 36.34], ["TopMetal1", 1119.40, 136.34], ["TopMetal1", 1119.40, 236.34], ["TopMetal1", 1119.40, 336.34], ["TopMetal1", 1119.40, 436.34], ["TopMetal1", 1119.40, 536.34], ["TopMetal1", 1119.40, 636.34], ["TopMetal1", 1119.40, 736.34], ["TopMetal1", 1119.40, 836.34], ["TopMetal1", 1119.40, 936.34], ["TopMetal1", 1119.40, 1036.34], ["TopMetal1", 1119.40, 1136.34], ["TopMetal1", 1119.40, 1236.34], ["TopMetal1", 1119.40, 1336.34], ["TopMetal1", 1119.40, 1436.34], ["TopMetal1", 1119.40, 1536.34], ["TopMetal1", 1195.00, 36.34], ["TopMetal1", 1195.00, 136.34], ["TopMetal1", 1195.00, 236.34], ["TopMetal1", 1195.00, 336.34], ["TopMetal1", 1195.00, 436.34], ["TopMetal1", 1195.00, 536.34], ["TopMetal1", 1195.00, 636.34], ["TopMetal1", 1195.00, 736.34], ["TopMetal1", 1195.00, 836.34], ["TopMetal1", 1195.00, 936.34], ["TopMetal1", 1195.00, 1036.34], ["TopMetal1", 1195.00, 1136.34], ["TopMetal1", 1195.00, 1236.34], ["TopMetal1", 1195.00, 1336.34], ["TopMetal1", 1195.00, 1436.34], ["TopMetal1", 1195.00, 1536.34], ["TopMetal1", 1270.60, 36.34], ["TopMetal1", 1270.60, 136.34], ["TopMetal1", 1270.60, 236.34], ["TopMetal1", 1270.60, 336.34], ["TopMetal1", 1270.60, 436.34], ["TopMetal1", 1270.60, 536.34], ["TopMetal1", 1270.60, 636.34], ["TopMetal1", 1270.60, 736.34], ["TopMetal1", 1270.60, 836.34], ["TopMetal1", 1270.60, 936.34], ["TopMetal1", 1270.60, 1036.34], ["TopMetal1", 1270.60, 1136.34], ["TopMetal1", 1270.60, 1236.34], ["TopMetal1", 1270.60, 1336.34], ["TopMetal1", 1270.60, 1436.34], ["TopMetal1", 1270.60, 1536.34], ["TopMetal1", 1346.20, 36.34], ["TopMetal1", 1346.20, 136.34], ["TopMetal1", 1346.20, 236.34], ["TopMetal1", 1346.20, 336.34], ["TopMetal1", 1346.20, 436.34], ["TopMetal1", 1346.20, 536.34], ["TopMetal1", 1346.20, 636.34], ["TopMetal1", 1346.20, 736.34], ["TopMetal1", 1346.20, 836.34], ["TopMetal1", 1346.20, 936.34], ["TopMetal1", 1346.20, 1036.34], ["TopMetal1", 1346.20, 1136.34], ["TopMetal1", 1346.20, 1236.34], ["TopMetal1", 1346.20, 1336.34], ["TopMetal1", 1346.20, 1436.34], ["TopMetal1", 1346.20, 1536.34], ["TopMetal1", 1421.80, 36.34], ["TopMetal1", 1421.80, 136.34], ["TopMetal1", 1421.80, 236.34], ["TopMetal1", 1421.80, 336.34], ["TopMetal1", 1421.80, 436.34], ["TopMetal1", 1421.80, 536.34], ["TopMetal1", 1421.80, 636.34], ["TopMetal1", 1421.80, 736.34], ["TopMetal1", 1421.80, 836.34], ["TopMetal1", 1421.80, 936.34], ["TopMetal1", 1421.80, 1036.34], ["TopMetal1", 1421.80, 1136.34], ["TopMetal1", 1421.80, 1236.34], ["TopMetal1", 1421.80, 1336.34], ["TopMetal1", 1421.80, 1436.34], ["TopMetal1", 1421.80, 1536.34], ["TopMetal1", 1497.40, 36.34], ["TopMetal1", 1497.40, 136.34], ["TopMetal1", 1497.40, 236.34], ["TopMetal1", 1497.40, 336.34], ["TopMetal1", 1497.40, 436.34], ["TopMetal1", 1497.40, 536.34], ["TopMetal1", 1497.40, 636.34], ["TopMetal1", 1497.40, 736.34], ["TopMetal1", 1497.40, 836.34], ["TopMetal1", 1497.40, 936.34], ["TopMetal1", 1497.40, 1036.34], ["TopMetal1", 1497.40, 1136.34], ["TopMetal1", 1497.40, 1236.34], ["TopMetal1", 1497.40, 1336.34], ["TopMetal1", 1497.40, 1436.34], ["TopMetal1", 1497.40, 1536.34], ["TopMetal1", 1573.00, 36.34], ["TopMetal1", 1573.00, 136.34], ["TopMetal1", 1573.00, 236.34], ["TopMetal1", 1573.00, 336.34], ["TopMetal1", 1573.00, 436.34], ["TopMetal1", 1573.00, 536.34], ["TopMetal1", 1573.00, 636.34], ["TopMetal1", 1573.00, 736.34], ["TopMetal1", 1573.00, 836.34], ["TopMetal1", 1573.00, 936.34], ["TopMetal1", 1573.00, 1036.34], ["TopMetal1", 1573.00, 1136.34], ["TopMetal1", 1573.00, 1236.34], ["TopMetal1", 1573.00, 1336.34], ["TopMetal1", 1573.00, 1436.34], ["TopMetal1", 1573.00, 1536.34], ["TopMetal1", 1648.60, 36.34], ["TopMetal1", 1648.60, 136.34], ["TopMetal1", 1648.60, 236.34], ["TopMetal1", 1648.60, 336.34], ["TopMetal1", 1648.60, 436.34], ["TopMetal1", 1648.60, 536.34], ["TopMetal1", 1648.60, 636.34], ["TopMetal1", 1648.60, 736.34], ["TopMetal1", 1648.60, 836.34], ["TopMetal1", 1648.60, 936.34], ["TopMetal1", 1648.60, 1036.34], ["TopMetal1", 1648.60, 1136.34], ["TopMetal1", 1648.60, 1236.34], ["TopMetal1", 1648.60, 1336.34], ["TopMetal1", 1648.60, 1436.34], ["TopMetal1", 1648.60, 1536.34], ["TopMetal1", 1724.20, 36.34], ["TopMetal1", 1724.20, 136.34], ["TopMetal1", 1724.20, 236.34], ["TopMetal1", 1724.20, 336.34], ["TopMetal1", 1724.20, 436.34], ["TopMetal1", 1724.20, 536.34], ["TopMetal1", 1724.20, 636.34], ["TopMetal1", 1724.20, 736.34], ["TopMetal1", 1724.20, 836.34], ["TopMetal1", 1724.20, 936.34], ["TopMetal1", 1724.20, 1036.34], ["TopMetal1", 1724.20, 1136.34], ["TopMetal1", 1724.20, 1236.34], ["TopMetal1", 1724.20, 1336.34], ["TopMetal1", 1724.20, 1436.34], ["TopMetal1", 1724.20, 1536.34], ["TopMetal1", 1799.80, 36.34], ["TopMetal1", 1799.80, 136.34], ["TopMetal1", 1799.80, 236.34], ["TopMetal1", 1799.80, 336.34], ["TopMetal1", 1799.80, 436.34], ["TopMetal1", 1799.80, 536.34], ["TopMetal1", 1799.80, 636.34], ["TopMetal1", 1799.80, 736.34], ["TopMetal1", 1799.80, 836.34], ["TopMetal1", 1799.80, 936.34], ["TopMetal1", 1799.80, 1036.34], ["TopMetal1", 1799.80, 1136.34], ["TopMetal1", 1799.80, 1236.34], ["TopMetal1", 1799.80, 1336.34], ["TopMetal1", 1799.80, 1436.34], ["TopMetal1", 1799.80, 1536.34], ["TopMetal1", 1875.40, 36.34], ["TopMetal1", 1875.40, 136.34], ["TopMetal1", 1875.40, 236.34], ["TopMetal1", 1875.40, 336.34], ["TopMetal1", 1875.40, 436.34], ["TopMetal1", 1875.40, 536.34], ["TopMetal1", 1875.40, 636.34], ["TopMetal1", 1875.40, 736.34], ["TopMetal1", 1875.40, 836.34], ["TopMetal1", 1875.40, 936.34], ["TopMetal1", 1875.40, 1036.34], ["TopMetal1", 1875.40, 1136.34], ["TopMetal1", 1875.40, 1236.34], ["TopMetal1", 1875.40, 1336.34], ["TopMetal1", 1875.40, 1436.34], ["TopMetal1", 1875.40, 1536.34], ["TopMetal1", 1951.00, 36.34], ["TopMetal1", 1951.00, 136.34], ["TopMetal1", 1951.00, 236.34], ["TopMetal1", 1951.00, 336.34], ["TopMetal1", 1951.00, 436.34], ["TopMetal1", 1951.00, 536.34], ["TopMetal1", 1951.00, 636.34], ["TopMetal1", 1951.00, 736.34], ["TopMetal1", 1951.00, 836.34], ["TopMetal1", 1951.00, 936.34], ["TopMetal1", 1951.00, 1036.34], ["TopMetal1", 1951.00, 1136.34], ["TopMetal1", 1951.00, 1236.34], ["TopMetal1", 1951.00, 1336.34], ["TopMetal1", 1951.00, 1436.34], ["TopMetal1", 1951.00, 1536.34], ["TopMetal1", 2026.60, 36.34], ["TopMetal1", 2026.60, 136.34], ["TopMetal1", 2026.60, 236.34], ["TopMetal1", 2026.60, 336.34], ["TopMetal1", 2026.60, 436.34], ["TopMetal1", 2026.60, 536.34], ["TopMetal1", 2026.60, 636.34], ["TopMetal1", 2026.60, 736.34], ["TopMetal1", 2026.60, 836.34], ["TopMetal1", 2026.60, 936.34], ["TopMetal1", 2026.60, 1036.34], ["TopMetal1", 2026.60, 1136.34], ["TopMetal1", 2026.60, 1236.34], ["TopMetal1", 2026.60, 1336.34], ["TopMetal1", 2026.60, 1436.34], ["TopMetal1", 2026.60, 1536.34], ["TopMetal1", 2102.20, 36.34], ["TopMetal1", 2102.20, 136.34], ["TopMetal1", 2102.20, 236.34], ["TopMetal1", 2102.20, 336.34], ["TopMetal1", 2102.20, 436.34], ["TopMetal1", 2102.20, 536.34], ["TopMetal1", 2102.20, 636.34], ["TopMetal1", 2102.20, 736.34], ["TopMetal1", 2102.20, 836.34], ["TopMetal1", 2102.20, 936.34], ["TopMetal1", 2102.20, 1036.34], ["TopMetal1", 2102.20, 1136.34], ["TopMetal1", 2102.20, 1236.34], ["TopMetal1", 2102.20, 1336.34], ["TopMetal1", 2102.20, 1436.34], ["TopMetal1", 2102.20, 1536.34], ["TopMetal1", 2177.80, 36.34], ["TopMetal1", 2177.80, 136.34], ["TopMetal1", 2177.80, 236.34], ["TopMetal1", 2177.80, 336.34], ["TopMetal1", 2177.80, 436.34], ["TopMetal1", 2177.80, 536.34], ["TopMetal1", 2177.80, 636.34], ["TopMetal1", 2177.80, 736.34], ["TopMetal1", 2177.80, 836.34], ["TopMetal1", 2177.80, 936.34], ["TopMetal1", 2177.80, 1036.34], ["TopMetal1", 2177.80, 1136.34], ["TopMetal1", 2177.80, 1236.34], ["TopMetal1", 2177.80, 1336.34], ["TopMetal1", 2177.80, 1436.34], ["TopMetal1", 2177.80, 1536.34], ["TopMetal1", 2253.40, 36.34], ["TopMetal1", 2253.40, 136.34], ["TopMetal1", 2253.40, 236.34], ["TopMetal1", 2253.40, 336.34], ["TopMetal1", 2253.40, 436.34], ["TopMetal1", 2253.40, 536.34], ["TopMetal1", 2253.40, 636.34], ["TopMetal1", 2253.40, 736.34], ["TopMetal1", 2253.40, 836.34], ["TopMetal1", 2253.40, 936.34], ["TopMetal1", 2253.40, 1036.34], ["TopMetal1", 2253.40, 1136.34], ["TopMetal1", 2253.40, 1236.34], ["TopMetal1", 2253.40, 1336.34], ["TopMetal1", 2253.40, 1436.34], ["TopMetal1", 2253.40, 1536.34], ["TopMetal1", 2329.00, 36.34], ["TopMetal1", 2329.00, 136.34], ["TopMetal1", 2329.00, 236.34], ["TopMetal1", 2329.00, 336.34], ["TopMetal1", 2329.00, 436.34], ["TopMetal1", 2329.00, 536.34], ["TopMetal1", 2329.00, 636.34], ["TopMetal1", 2329.00, 736.34], ["TopMetal1", 2329.00, 836.34], ["TopMetal1", 2329.00, 936.34], ["TopMetal1", 2329.00, 1036.34], ["TopMetal1", 2329.00, 1136.34], ["TopMetal1", 2329.00, 1236.34], ["TopMetal1", 2329.00, 1336.34], ["TopMetal1", 2329.00, 1436.34], ["TopMetal1", 2329.00, 1536.34], ["TopMetal1", 2404.60, 36.34], ["TopMetal1", 2404.60, 136.34], ["TopMetal1", 2404.60, 236.34], ["TopMetal1", 2404.60, 336.34], ["TopMetal1", 2404.60, 436.34], ["TopMetal1", 2404.60, 536.34], ["TopMetal1", 2404.60, 636.34], ["TopMetal1", 2404.60, 736.34], ["TopMetal1", 2404.60, 836.34], ["TopMetal1", 2404.60, 936.34], ["TopMetal1", 2404.60, 1036.34], ["TopMetal1", 2404.60, 1136.34], ["TopMetal1", 2404.60, 1236.34], ["TopMetal1", 2404.60, 1336.34], ["TopMetal1", 2404.60, 1436.34], ["TopMetal1", 2404.60, 1536.34], ["TopMetal1", 2480.20, 36.34], ["TopMetal1", 2480.20, 136.34], ["TopMetal1", 2480.20, 236.34], ["TopMetal1", 2480.20, 336.34], ["TopMetal1", 2480.20, 436.34], ["TopMetal1", 2480.20, 536.34], ["TopMetal1", 2480.20, 636.34], ["TopMetal1", 2480.20, 736.34], ["TopMetal1", 2480.20, 836.34], ["TopMetal1", 2480.20, 936.34], ["TopMetal1", 2480.20, 1036.34], ["TopMetal1", 2480.20, 1136.34], ["TopMetal1", 2480.20, 1236.34], ["TopMetal1", 2480.20, 1336.34], ["TopMetal1", 2480.20, 1436.34], ["TopMetal1", 2480.20, 1536.34]]
sources.VSS = [["TopMetal1", 23.20, 86.34], ["TopMetal1", 23.20, 186.34], ["TopMetal1", 23.20, 286.34], ["TopMetal1", 23.20, 386.34], ["TopMetal1", 23.20, 486.34], ["TopMetal1", 23.20, 586.34], ["TopMetal1", 23.20, 686.34], ["TopMetal1", 23.20, 786.34], ["TopMetal1", 23.20, 886.34], ["TopMetal1", 23.20, 986.34], ["TopMetal1", 23.20, 1086.34], ["TopMetal1", 23.20, 1186.34], ["TopMetal1", 23.20, 1286.34], ["TopMetal1", 23.20, 1386.34], ["TopMetal1", 23.20, 1486.34], ["TopMetal1", 23.20, 1586.34], ["TopMetal1", 98.80, 86.34], ["TopMetal1", 98.80, 186.34], ["TopMetal1", 98.80, 286.34], ["TopMetal1", 98.80, 386.34], ["TopMetal1", 98.80, 486.34], ["TopMetal1", 98.80, 586.34], ["TopMetal1", 98.80, 686.34], ["TopMetal1", 98.80, 786.34], ["TopMetal1", 98.80, 886.34], ["TopMetal1", 98.80, 986.34], ["TopMetal1", 98.80, 1086.34], ["TopMetal1", 98.80, 1186.34], ["TopMetal1", 98.80, 1286.34], ["TopMetal1", 98.80, 1386.34], ["TopMetal1", 98.80, 1486.34], ["TopMetal1", 98.80, 1586.34], ["TopMetal1", 174.40, 86.34], ["TopMetal1", 174.40, 186.34], ["TopMetal1", 174.40, 286.34], ["TopMetal1", 174.40, 386.34], ["TopMetal1", 174.40, 486.34], ["TopMetal1", 174.40, 586.34], ["TopMetal1", 174.40, 686.34], ["TopMetal1", 174.40, 786.34], ["TopMetal1", 174.40, 886.34], ["TopMetal1", 174.40, 986.34], ["TopMetal1", 174.40, 1086.34], ["TopMetal1", 174.40, 1186.34], ["TopMetal1", 174.40, 1286.34], ["TopMetal1", 174.40, 1386.34], ["TopMetal1", 174.40, 1486.34], ["TopMetal1", 174.40, 1586.34], ["TopMetal1", 250.00, 86.34], ["TopMetal1", 250.00, 186.34], ["TopMetal1", 250.00, 286.34], ["TopMetal1", 250.00, 386.34], ["TopMetal1", 250.00, 486.34], ["TopMetal1", 250.00, 586.34], ["TopMetal1", 250.00, 686.34], ["TopMetal1", 250.00, 786.34], ["TopMetal1", 250.00, 886.34], ["TopMetal1", 250.00, 986.34], ["TopMetal1", 250.00, 1086.34], ["TopMetal1", 250.00, 1186.34], ["TopMetal1", 250.00, 1286.34], ["TopMetal1", 250.00, 1386.34], ["TopMetal1", 250.00, 1486.34], ["TopMetal1", 250.00, 1586.34], ["TopMetal1", 325.60, 86.34], ["TopMetal1", 325.60, 186.34], ["TopMetal1", 325.60, 286.34], ["TopMetal1", 325.60, 386.34], ["TopMetal1", 325.60, 486.34], ["TopMetal1", 325.60, 586.34], ["TopMetal1", 325.60, 686.34], ["TopMetal1", 325.60, 786.34], ["TopMetal1", 325.60, 886.34], ["TopMetal1", 325.60, 986.34], ["TopMetal1", 325.60, 1086.34], ["TopMetal1", 325.60, 1186.34], ["TopMetal1", 325.60, 1286.34], ["TopMetal1", 325.60, 1386.34], ["TopMetal1", 325.60, 1486.34], ["TopMetal1", 325.60, 1586.34], ["TopMetal1", 401.20, 86.34], ["TopMetal1", 401.20, 186.34], ["TopMetal1", 401.20, 286.34], ["TopMetal1", 401.20, 386.34], ["TopMetal1", 401.20, 486.34], ["TopMetal1", 401.20, 586.34], ["TopMetal1", 401.20, 686.34], ["TopMetal1", 401.20, 786.34], ["TopMetal1", 401.20, 886.34], ["TopMetal1", 401.20, 986.34], ["TopMetal1", 401.20, 1086.34], ["TopMetal1", 401.20, 1186.34], ["TopMetal1", 401.20, 1286.34], ["TopMetal1", 401.20, 1386.34], ["TopMetal1", 401.20, 1486.34], ["TopMetal1", 401.20, 1586.34], ["TopMetal1", 476.80, 86.34], ["TopMetal1", 476.80, 186.34], ["TopMetal1", 476.80, 286.34], ["TopMetal1", 476.80, 386.34], ["TopMetal1", 476.80, 486.34], ["TopMetal1", 476.80, 586.34], ["TopMetal1", 476.80, 686.34], ["TopMetal1", 476.80, 786.34], ["TopMetal1", 476.80, 886.34], ["TopMetal1", 476.80, 986.34], ["TopMetal1", 476.80, 1086.34], ["TopMetal1", 476.80, 1186.34], ["TopMetal1", 476.80, 1286.34], ["TopMetal1", 476.80, 1386.34], ["TopMetal1", 476.80, 1486.34], ["TopMetal1", 476.80, 1586.34], ["TopMetal1", 552.40, 86.34], ["TopMetal1", 552.40, 186.34], ["TopMetal1", 552.40, 286.34], ["TopMetal1", 552.40, 386.34], ["TopMetal1", 552.40, 486.34], ["TopMetal1", 552.40, 586.34], ["TopMetal1", 552.40, 686.34], ["TopMetal1", 552.40, 786.34], ["TopMetal1", 552.40, 886.34], ["TopMetal1", 552.40, 986.34], ["TopMetal1", 552.40, 1086.34], ["TopMetal1", 552.40, 1186.34], ["TopMetal1", 552.40, 1286.34], ["TopMetal1", 552.40, 1386.34], ["TopMetal1", 552.40, 1486.34], ["TopMetal1", 552.40, 1586.34], ["TopMetal1", 628.00, 86.34], ["TopMetal1", 628.00, 186.34], ["TopMetal1", 628.00, 286.34], ["TopMetal1", 628.00, 386.34], ["TopMetal1", 628.00, 486.34], ["TopMetal1", 628.00, 586.34], ["TopMetal1", 628.00, 686.34], ["TopMetal1", 628.00, 786.34], ["TopMetal1", 628.00, 886.34], ["TopMetal1", 628.00, 986.34], ["TopMetal1", 628.00, 1086.34], ["TopMetal1", 628.00, 1186.34], ["TopMetal1", 628.00, 1286.34], ["TopMetal1", 628.00, 1386.34], ["TopMetal1", 628.00, 1486.34], ["TopMetal1", 628.00, 1586.34], ["TopMetal1", 703.60, 86.34], ["TopMetal1", 703.60, 186.34], ["TopMetal1", 703.60, 286.34], ["TopMetal1", 703.60, 386.34], ["TopMetal1", 703.60, 486.34], ["TopMetal1", 703.60, 586.34], ["TopMetal1", 703.60, 686.34], ["TopMetal1", 703.60, 786.34], ["TopMetal1", 703.60, 886.34], ["TopMetal1", 703.60, 986.34], ["TopMetal1", 703.60, 1086.34], ["TopMetal1", 703.60, 1186.34], ["TopMetal1", 703.60, 1286.34], ["TopMetal1", 703.60, 1386.34], ["TopMetal1", 703.60, 1486.34], ["TopMetal1", 703.60, 1586.34], ["TopMetal1", 779.20, 86.34], ["TopMetal1", 779.20, 186.34], ["TopMetal1", 779.20, 286.34], ["TopMetal1", 779.20, 386.34], ["TopMetal1", 779.20, 486.34], ["TopMetal1", 779.20, 586.34], ["TopMetal1", 779.20, 686.34], ["TopMetal1", 779.20, 786.34], ["TopMetal1", 779.20, 886.34], ["TopMetal1", 779.20, 986.34], ["TopMetal1", 779.20, 1086.34], ["TopMetal1", 779.20, 1186.34], ["TopMetal1", 779.20, 1286.34], ["TopMetal1", 779.20, 1386.34], ["TopMetal1", 779.20, 1486.34], ["TopMetal1", 779.20, 1586.34], ["TopMetal1", 854.80, 86.34], ["TopMetal1", 854.80, 186.34], ["TopMetal1", 854.80, 286.34], ["TopMetal1", 854.80, 386.34], ["TopMetal1", 854.80, 486.34], ["TopMetal1", 854.80, 586.34], ["TopMetal1", 854.80, 686.34], ["TopMetal1", 854.80, 786.34], ["TopMetal1", 854.80, 886.34], ["TopMetal1", 854.80, 986.34], ["TopMetal1", 854.80, 1086.34], ["TopMetal1", 854.80, 1186.34], ["TopMetal1", 854.80, 1286.34], ["TopMetal1", 854.80, 1386.34], ["TopMetal1", 854.80, 1486.34], ["TopMetal1", 854.80, 1586.34], ["TopMetal1", 930.40, 86.34], ["TopMetal1", 930.40, 186.34], ["TopMetal1", 930.40, 286.34], ["TopMetal1", 930.40, 386.34], ["TopMetal1", 930.40, 486.34], ["TopMetal1", 930.40, 586.34], ["TopMetal1", 930.40, 686.34], ["TopMetal1", 930.40, 786.34], ["TopMetal1", 930.40, 886.34], ["TopMetal1", 930.40, 986.34], ["TopMetal1", 930.40, 1086.34], ["TopMetal1", 930.40, 1186.34], ["TopMetal1", 930.40, 1286.34], ["TopMetal1", 930.40, 1386.34], ["TopMetal1", 930.40, 1486.34], ["TopMetal1", 930.40, 1586.34], ["TopMetal1", 1006.00, 86.34], ["TopMetal1", 1006.00, 186.34], ["TopMetal1", 1006.00, 286.34], ["TopMetal1", 1006.00, 386.34], ["TopMetal1", 1006.00, 486.34], ["TopMetal1", 1006.00, 586.34], ["TopMetal1", 1006.00, 686.34], ["TopMetal1", 1006.00, 786.34], ["TopMetal1", 1006.00, 886.34], ["TopMetal1", 1006.00, 986.34], ["TopMetal1", 1006.00, 1086.34], ["TopMetal1", 1006.00, 1186.34], ["TopMetal1", 1006.00, 1286.34], ["TopMetal1", 1006.00, 1386.34], ["TopMetal1", 1006.00, 1486.34], ["TopMetal1", 1006.00, 1586.34], ["TopMetal1", 1081.60, 86.34], ["TopMetal1", 1081.60, 186.34], ["TopMetal1", 1081.60, 286.34], ["TopMetal1", 1081.60, 386.34], ["TopMetal1", 1081.60, 486.34], ["TopMetal1", 1081.60, 586.34], ["TopMetal1", 1081.60, 686.34], ["TopMetal1", 1081.60, 786.34], ["TopMetal1", 1081.60, 886.34], ["TopMetal1", 1081.60, 986.34], ["TopMetal1", 1081.60, 1086.34], ["TopMetal1", 1081.60, 1186.34], ["TopMetal1", 1081.60, 1286.34], ["TopMetal1", 1081.60, 1386.34], ["TopMetal1", 1081.60, 1486.34], ["TopMetal1", 1081.60, 1586.34], ["TopMetal1", 1157.20, 86.34], ["TopMetal1", 1157.20, 186.34], ["TopMetal1", 1157.20, 286.34], ["TopMetal1", 1157.20, 386.34], ["TopMetal1", 1157.20, 486.34], ["TopMetal1", 1157.20, 586.34], ["TopMetal1", 1157.20, 686.34], ["TopMetal1", 1157.20, 786.34], ["TopMetal1", 1157.20, 886.34], ["TopMetal1", 1157.20, 986.34], ["TopMetal1", 1157.20, 1086.34], ["TopMetal1", 1157.20, 1186.34], ["TopMetal1", 1157.20, 1286.34], ["TopMetal1", 1157.20, 1386.34], ["TopMetal1", 1157.20, 1486.34], ["TopMetal1", 1157.20, 1586.34], ["TopMetal1", 1232.80, 86.34], ["TopMetal1", 1232.80, 186.34], ["TopMetal1", 1232.80, 286.34], ["TopMetal1", 1232.80, 386.34], ["TopMetal1", 1232.80, 486.34], ["TopMetal1", 1232.80, 586.34], ["TopMetal1", 1232.80, 686.34], ["TopMetal1", 1232.80, 786.34], ["TopMetal1", 1232.80, 886.34], ["TopMetal1", 1232.80, 986.34], ["TopMetal1", 1232.80, 1086.34], ["TopMetal1", 1232.80, 1186.34], ["TopMetal1", 1232.80, 1286.34], ["TopMetal1", 1232.80, 1386.34], ["TopMetal1", 1232.80, 1486.34], ["TopMetal1", 1232.80, 1586.34], ["TopMetal1", 1308.40, 86.34], ["TopMetal1", 1308.40, 186.34], ["TopMetal1", 1308.40, 286.34], ["TopMetal1", 1308.40, 386.34], ["TopMetal1", 1308.40, 486.34], ["TopMetal1", 1308.40, 586.34], ["TopMetal1", 1308.40, 686.34], ["TopMetal1", 1308.40, 786.34], ["TopMetal1", 1308.40, 886.34], ["TopMetal1", 1308.40, 986.34], ["TopMetal1", 1308.40, 1086.34], ["TopMetal1", 1308.40, 1186.34], ["TopMetal1", 1308.40, 1286.34], ["TopMetal1", 1308.40, 1386.34], ["TopMetal1", 1308.40, 1486.34], ["TopMetal1", 1308.40, 1586.34], ["TopMetal1", 1384.00, 86.34], ["TopMetal1", 1384.00, 186.34], ["TopMetal1", 1384.00, 286.34], ["TopMetal1", 1384.00, 386.34], ["TopMetal1", 1384.00, 486.34], ["TopMetal1", 1384.00, 586.34], ["TopMetal1", 1384.00, 686.34], ["TopMetal1", 1384.00, 786.34], ["TopMetal1", 1384.00, 886.34], ["TopMetal1", 1384.00, 986.34], ["TopMetal1", 1384.00, 1086.34], ["TopMetal1", 1384.00, 1186.34], ["TopMetal1", 1384.00, 1286.34], ["TopMetal1", 1384.00, 1386.34], ["TopMetal1", 1384.00, 1486.34], ["TopMetal1", 1384.00, 1586.34], ["TopMetal1", 1459.60, 86.34], ["TopMetal1", 1459.60, 186.34], ["TopMetal1", 1459.60, 286.34], ["TopMetal1", 1459.60, 386.34], ["TopMetal1", 1459.60, 486.34], ["TopMetal1", 1459.60, 586.34], ["TopMetal1", 1459.60, 686.34], ["TopMetal1", 1459.60, 786.34], ["TopMetal1", 1459.60, 886.34], ["TopMetal1", 1459.60, 986.34], ["TopMetal1", 1459.60, 1086.34], ["TopMetal1", 1459.60, 1186.34], ["TopMetal1", 1459.60, 1286.34], ["TopMetal1", 1459.60, 1386.34], ["TopMetal1", 1459.60, 1486.34], ["TopMetal1", 1459.60, 1586.34], ["TopMetal1", 1535.20, 86.34], ["TopMetal1", 1535.20, 186.34], ["TopMetal1", 1535.20, 286.34], ["TopMetal1", 1535.20, 386.34], ["TopMetal1", 1535.20, 486.34], ["TopMetal1", 1535.20, 586.34], ["TopMetal1", 1535.20, 686.34], ["TopMetal1", 1535.20, 786.34], ["TopMetal1", 1535.20, 886.34], ["TopMetal1", 1535.20, 986.34], ["TopMetal1", 1535.20, 1086.34], ["TopMetal1", 1535.20, 1186.34], ["TopMetal1", 1535.20, 1286.34], ["TopMetal1", 1535.20, 1386.34], ["TopMetal1", 1535.20, 1486.34], ["TopMetal1", 1535.20, 1586.34], ["TopMetal1", 1610.80, 86.34], ["TopMetal1", 1610.80, 186.34], ["TopMetal1", 1610.80, 286.34], ["TopMetal1", 1610.80, 386.34], ["TopMetal1", 1610.80, 486.34], ["TopMetal1", 1610.80, 586.34], ["TopMetal1", 1610.80, 686.34], ["TopMetal1", 1610.80, 786.34], ["TopMetal1", 1610.80, 886.34], ["TopMetal1", 1610.80, 986.34], ["TopMetal1", 1610.80, 1086.34], ["TopMetal1", 1610.80, 1186.34], ["TopMetal1", 1610.80, 1286.34], ["TopMetal1", 1610.80, 1386.34], ["TopMetal1", 1610.80, 1486.34], ["TopMetal1", 1610.80, 1586.34], ["TopMetal1", 1686.40, 86.34], ["TopMetal1", 1686.40, 186.34], ["TopMetal1", 1686.40, 286.34], ["TopMetal1", 1686.40, 386.34], ["TopMetal1", 1686.40, 486.34], ["TopMetal1", 1686.40, 586.34], ["TopMetal1", 1686.40, 686.34], ["TopMetal1", 1686.40, 786.34], ["TopMetal1", 1686.40, 886.34], ["TopMetal1", 1686.40, 986.34], ["TopMetal1", 1686.40, 1086.34], ["TopMetal1", 1686.40, 1186.34], ["TopMetal1", 1686.40, 1286.34], ["TopMetal1", 1686.40, 1386.34], ["TopMetal1", 1686.40, 1486.34], ["TopMetal1", 1686.40, 1586.34], ["TopMetal1", 1762.00, 86.34], ["TopMetal1", 1762.00, 186.34], ["TopMetal1", 1762.00, 286.34], ["TopMetal1", 1762.00, 386.34], ["TopMetal1", 1762.00, 486.34], ["TopMetal1", 1762.00, 586.34], ["TopMetal1", 1762.00, 686.34], ["TopMetal1", 1762.00, 786.34], ["TopMetal1", 1762.00, 886.34], ["TopMetal1", 1762.00, 986.34], ["TopMetal1", 1762.00, 1086.34], ["TopMetal1", 1762.00, 1186.34], ["TopMetal1", 1762.00, 1286.34], ["TopMetal1", 1762.00, 1386.34], ["TopMetal1", 1762.00, 1486.34], ["TopMetal1", 1762.00, 1586.34], ["TopMetal1", 1837.60, 86.34], ["TopMetal1", 1837.60, 186.34], ["TopMetal1", 1837.60, 286.34], ["TopMetal1", 1837.60, 386.34], ["TopMetal1", 1837.60, 486.34], ["TopMetal1", 1837.60, 586.34], ["TopMetal1", 1837.60, 686.34], ["TopMetal1", 1837.60, 786.34], ["TopMetal1", 1837.60, 886.34], ["TopMetal1", 1837.60, 986.34], ["TopMetal1", 1837.60, 1086.34], ["TopMetal1", 1837.60, 1186.34], ["TopMetal1", 1837.60, 1286.34], ["TopMetal1", 1837.60, 1386.34], ["TopMetal1", 1837.60, 1486.34], ["TopMetal1", 1837.60, 1586.34], ["TopMetal1", 1913.20, 86.34], ["TopMetal1", 1913.20, 186.34], ["TopMetal1", 1913.20, 286.34], ["TopMetal1", 1913.20, 386.34], ["TopMetal1", 1913.20, 486.34], ["TopMetal1", 1913.20, 586.34], ["TopMetal1", 1913.20, 686.34], ["TopMetal1", 1913.20, 786.34], ["TopMetal1", 1913.20, 886.34], ["TopMetal1", 1913.20, 986.34], ["TopMetal1", 1913.20, 1086.34], ["TopMetal1", 1913.20, 1186.34], ["TopMetal1", 1913.20, 1286.34], ["TopMetal1", 1913.20, 1386.34], ["TopMetal1", 1913.20, 1486.34], ["TopMetal1", 1913.20, 1586.34], ["TopMetal1", 1988.80, 86.34], ["TopMetal1", 1988.80, 186.34], ["TopMetal1", 1988.80, 286.34], ["TopMetal1", 1988.80, 386.34], ["TopMetal1", 1988.80, 486.34], ["TopMetal1", 1988.80, 586.34], ["TopMetal1", 1988.80, 686.34], ["TopMetal1", 1988.80, 786.34], ["TopMetal1", 1988.80, 886.34], ["TopMetal1", 1988.80, 986.34], ["TopMetal1", 1988.80, 1086.34], ["TopMetal1", 1988.80, 1186.34], ["TopMetal1", 1988.80, 1286.34], ["TopMetal1", 1988.80, 1386.34], ["TopMetal1", 1988.80, 1486.34], ["TopMetal1", 1988.80, 1586.34], ["TopMetal1", 2064.40, 86.34], ["TopMetal1", 2064.40, 186.34], ["TopMetal1", 2064.40, 286.34], ["TopMetal1", 2064.40, 386.34], ["TopMetal1", 2064.40, 486.34], ["TopMetal1", 2064.40, 586.34], ["TopMetal1", 2064.40, 686.34], ["TopMetal1", 2064.40, 786.34], ["TopMetal1", 2064.40, 886.34], ["TopMetal1", 2064.40, 986.34], ["TopMetal1", 2064.40, 1086.34], ["TopMetal1", 2064.40, 1186.34], ["TopMetal1", 2064.40, 1286.34], ["TopMetal1", 2064.40, 1386.34], ["TopMetal1", 2064.40, 1486.34], ["TopMetal1", 2064.40, 1586.34], ["TopMetal1", 2140.00, 86.34], ["TopMetal1", 2140.00, 186.34], ["TopMetal1", 2140.00, 286.34], ["TopMetal1", 2140.00, 386.34], ["TopMetal1", 2140.00, 486.34], ["TopMetal1", 2140.00, 586.34], ["TopMetal1", 2140.00, 686.34], ["TopMetal1", 2140.00, 786.34], ["TopMetal1", 2140.00, 886.34], ["TopMetal1", 2140.00, 986.34], ["TopMetal1", 2140.00, 1086.34], ["TopMetal1", 2140.00, 1186.34], ["TopMetal1", 2140.00, 1286.34], ["TopMetal1", 2140.00, 1386.34], ["TopMetal1", 2140.00, 1486.34], ["TopMetal1", 2140.00, 1586.34], ["TopMetal1", 2215.60, 86.34], ["TopMetal1", 2215.60, 186.34], ["TopMetal1", 2215.60, 286.34], ["TopMetal1", 2215.60, 386.34], ["TopMetal1", 2215.60, 486.34], ["TopMetal1", 2215.60, 586.34], ["TopMetal1", 2215.60, 686.34], ["TopMetal1", 2215.60, 786.34], ["TopMetal1", 2215.60, 886.34], ["TopMetal1", 2215.60, 986.34], ["TopMetal1", 2215.60, 1086.34], ["TopMetal1", 2215.60, 1186.34], ["TopMetal1", 2215.60, 1286.34], ["TopMetal1", 2215.60, 1386.34], ["TopMetal1", 2215.60, 1486.34], ["TopMetal1", 2215.60, 1586.34], ["TopMetal1", 2291.20, 86.34], ["TopMetal1", 2291.20, 186.34], ["TopMetal1", 2291.20, 286.34], ["TopMetal1", 2291.20, 386.34], ["TopMetal1", 2291.20, 486.34], ["TopMetal1", 2291.20, 586.34], ["TopMetal1", 2291.20, 686.34], ["TopMetal1", 2291.20, 786.34], ["TopMetal1", 2291.20, 886.34], ["TopMetal1", 2291.20, 986.34], ["TopMetal1", 2291.20, 1086.34], ["TopMetal1", 2291.20, 1186.34], ["TopMetal1", 2291.20, 1286.34], ["TopMetal1", 2291.20, 1386.34], ["TopMetal1", 2291.20, 1486.34], ["TopMetal1", 2291.20, 1586.34], ["TopMetal1", 2366.80, 86.34], ["TopMetal1", 2366.80, 186.34], ["TopMetal1", 2366.80, 286.34], ["TopMetal1", 2366.80, 386.34], ["TopMetal1", 2366.80, 486.34], ["TopMetal1", 2366.80, 586.34], ["TopMetal1", 2366.80, 686.34], ["TopMetal1", 2366.80, 786.34], ["TopMetal1", 2366.80, 886.34], ["TopMetal1", 2366.80, 986.34], ["TopMetal1", 2366.80, 1086.34], ["TopMetal1", 2366.80, 1186.34], ["TopMetal1", 2366.80, 1286.34], ["TopMetal1", 2366.80, 1386.34], ["TopMetal1", 2366.80, 1486.34], ["TopMetal1", 2366.80, 1586.34], ["TopMetal1", 2442.40, 86.34], ["TopMetal1", 2442.40, 186.34], ["TopMetal1", 2442.40, 286.34], ["TopMetal1", 2442.40, 386.34], ["TopMetal1", 2442.40, 486.34], ["TopMetal1", 2442.40, 586.34], ["TopMetal1", 2442.40, 686.34], ["TopMetal1", 2442.40, 786.34], ["TopMetal1", 2442.40, 886.34], ["TopMetal1", 2442.40, 986.34], ["TopMetal1", 2442.40, 1086.34], ["TopMetal1", 2442.40, 1186.34], ["TopMetal1", 2442.40, 1286.34], ["TopMetal1", 2442.40, 1386.34], ["TopMetal1", 2442.40, 1486.34], ["TopMetal1", 2442.40, 1586.34], ["TopMetal1", 2518.00, 86.34], ["TopMetal1", 2518.00, 186.34], ["TopMetal1", 2518.00, 286.34], ["TopMetal1", 2518.00, 386.34], ["TopMetal1", 2518.00, 486.34], ["TopMetal1", 2518.00, 586.34], ["TopMetal1", 2518.00, 686.34], ["TopMetal1", 2518.00, 786.34], ["TopMetal1", 2518.00, 886.34], ["TopMetal1", 2518.00, 986.34], ["TopMetal1", 2518.00, 1086.34], ["TopMetal1", 2518.00, 1186.34], ["TopMetal1", 2518.00, 1286.34], ["TopMetal1", 2518.00, 1386.34], ["TopMetal1", 2518.00, 1486.34], ["TopMetal1", 2518.00, 1586.34]]
# end of feed points

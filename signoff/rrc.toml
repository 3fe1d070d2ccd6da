include = "signoff/rrc.limits.toml"
design = "design.json"

# the sdc audit of a mode took 41 minutes alone on the measuring host and up to an hour in a whole run,
# so every time-out is four times its default to cover a host three times as slow
patience = 4

[files]
synth = "build/rrc/synth/rrc.v"
def = "build/rrc/final/rrc.def"
gds = "build/rrc/final/rrc.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into chains after placement"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo_m2s.write_pointer", "u_fifo_m2s.read_pointer", "u_fifo_s2m.write_pointer", "u_fifo_s2m.read_pointer"]
reason = "FIFO pointers in Gray code, each bit through a two-flop synchronizer on the other side"

[[crossing]]
scheme = "qualified"
from = ["u_fifo_m2s.g_entry*", "u_fifo_s2m.g_entry*"]
reason = "FIFO entries are read only below the synchronized write pointer, and are not rewritten until the synchronized read pointer has passed them"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "m2s_rst_n", "s2m_rst_n"]
to = ["u_fifo_m2s.u_sync_core_reset.stage1", "u_fifo_s2m.u_sync_core_reset.stage1", "u_ahb_regs.u_sync_core_ready.stage1",
      "u_fifo_m2s.u_sync_write_reset.stage1", "u_fifo_s2m.u_sync_write_reset.stage1"]
modes = ["func"]
reason = "each reset reaches the other side of its FIFO, and core_rst_n the AHB status, only through two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge.request", "u_reg_bridge.acknowledge"]
reason = "four-phase request and acknowledge of the register bridge, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.request_address", "u_reg_bridge.request_write", "u_reg_bridge.request_data", "u_reg_bridge.acknowledge_data"]
reason = "the request bundle is held while the request is high and taken after the synchronized request, the read data is held while the acknowledge is high and taken after the synchronized acknowledge"

[[allow]]
what = "constant_output"
names = ["evt_data[56]", "evt_data[57]", "evt_data[58]", "evt_data[63]"]
reason = "event bits [58:56] are specified as zero, and bit 63 is the top bit of a kind code whose largest value is below 8"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "an AHB-Lite slave tells NONSEQ and SEQ from IDLE and BUSY by htrans[1] alone, and both pairs get the same response"

# NDR_ORPHANS passes bit 19 only after more than 524,288 counts, so this run is too long for the gate-level runs
[[extra_bench]]
top = "rrc_tb"
files = ["tb/rrc_tb_pkg.sv", "tb/rrc_tb.sv"]
inc = ["tb"]
plusargs = ["+test=ndr_count"]

# directed runs of a core-register read overtaken by a core reset, drained write-buffer entries
# older than 2^15 stamp steps, and lost m2s content while m2s_rst_n is low
[[extra_bench]]
top = "rrc_cases_tb"
files = ["tb/rrc_tb_pkg.sv", "tests/bench/rrc_cases_tb.sv"]
inc = ["tb"]
plusargs = ["+test=reg_read_reset", "+test=drained_stamp_age", "+test=m2s_reset_orphan", "+test=m2s_reset_unchecked"]

# release 1.4 asks for 80 ps of functional setup slack at SS on the release layout, over the
# limits' zero, so that a rebuild or a later change keeps some margin
[[goal]]
figure = "setup_slack_ns"
min = 0.080

# ------------------------------------------------------------------------------
# ferrara_lks.toml
# Sign-off configuration of the Ferrara-LKS block
# ------------------------------------------------------------------------------

include  = ["signoff/ferrara_lks.limits.toml", "signoff/ferrara_lks.sources.toml"]
design   = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb   = "build/flow/8_final.odb"
gds   = "build/flow/8_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

# ------------------------------------------------------------------------------
# Ports the specification gives no budget
# ------------------------------------------------------------------------------

# Clocks, resets, scan and test ports in mode func, after the locked entries
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

# Every port in mode shift, where the specification's budgets do not apply
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

# Asynchronous reset pins, functional mode

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_rst_core.meta*", "u_rst_core.sync*"]
modes  = ["func"]
reason = "core reset pin, asserted asynchronously on the two clear flops of the clk reset synchronizer and released through them; the plain stages pipe1 and pipe2 follow"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
to     = ["u_apb.u_reset_sync.meta*", "u_apb.u_reset_sync.sync*"]
modes  = ["func"]
reason = "APB reset pin, asserted asynchronously on the two clear flops of the pclk reset synchronizer and released through them; the plain stages pipe1 and pipe2 follow"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_apb.u_reset_sync_core.meta*", "u_apb.u_reset_sync_core.sync*"]
modes  = ["func"]
reason = "core reset pin into its own pclk reset synchronizer; its output core_in_reset is the APB side's view of the core reset, used as a level to refuse or end accesses, not as a reset of pclk flops"

# Reset pins in test mode

[[crossing]]
scheme = "other"
from   = ["rst_n", "presetn"]
modes  = ["shift"]
reason = "test_mode takes meta and sync out of every reset synchronizer, so each pin reaches its internal reset through pipe1 and pipe2, two clock edges late; both stages are off the scan chains, the tester holds the pins during shift, and the assertion stays timed (max_delay of one core period in the shift constraints)"

# Handshake levels

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.req_p*"]
to     = ["u_regs.u_sync_req.stage1*"]
reason = "APB request level (pclk) into the two-flop lks_sync of the core side, no reset; four-phase handshake, the level changes only after the other side's acknowledge has been seen"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.ack_c*"]
to     = ["u_apb.u_sync_ack.stage1*"]
reason = "core acknowledge level (clk) into the two-flop lks_sync of the APB side, no reset; four-phase handshake"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.irq_level*"]
to     = ["u_apb.u_sync_irq.stage1*"]
reason = "interrupt level, the registered OR of the enabled STATUS bits (clk), into the two-flop lks_sync of the APB side and then the irq register; a level, so a late sample only delays irq by one pclk cycle"

# Held data

[[crossing]]
scheme = "qualified"
from   = ["u_apb.write_p*", "u_apb.addr_p*", "u_apb.wdata_p*"]
reason = "direction, 11-bit word offset and write data, loaded in pclk when req_p rises and held while it is high (no reset, so an APB reset cannot change them under a pending request); captured into write_c, addr_c (prof_addr) and wdata_c (prof_wdata[63:32]) through u_regs.u_capture_gate, whose enable perform = armed & req_s & !ack_c & !busy follows from u_regs.u_sync_req, at least two clk cycles after req_p rose"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.rdata_c*"]
to     = ["u_apb.apb_prdata*"]
reason = "read data, loaded in clk at the access before ack_c rises and held while ack_c is high (no reset, so a core reset cannot change it while the APB side may still sample it); captured into apb_prdata through u_apb.u_read_gate, whose enable req_p & ack_s & !write_p follows from u_apb.u_sync_ack"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by placement after synthesis"

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# Committed by make views_commit, built by make views from the database that
# sign-off reads
[[rebuilt]]
committed = "views/ferrara_lks.lef"
built     = "build/flow/views/ferrara_lks.lef"

[[rebuilt]]
committed = "views/ferrara_lks_ss.lib"
built     = "build/flow/views/ferrara_lks_ss.lib"

[[rebuilt]]
committed = "views/ferrara_lks_ff.lib"
built     = "build/flow/views/ferrara_lks_ff.lib"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

[power]
workload = "test=workload,seed=1"
mode     = "func"

# ------------------------------------------------------------------------------
# Frozen outline
# ------------------------------------------------------------------------------

# The outline frozen with the RTL, within 0.01 um
[[goal]]
figure = "die_width_um"
min    = 259.73
max    = 259.75

[[goal]]
figure = "die_height_um"
min    = 129.86
max    = 129.88

[[goal]]
figure = "core_width_um"
min    = 257.57
max    = 257.59

[[goal]]
figure = "core_height_um"
min    = 127.70
max    = 127.72

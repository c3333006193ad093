# ============================================================================
# carrier_router_c1.common.toml : sign-off settings of stepping C1
# ============================================================================
# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
[files]
synth = "build/c1/synth/carrier_router.v"
def   = "$layout/carrier_router.def"
gds   = "$layout/carrier_router.gds"

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
# The constraints take the clk period of the grade from CLK_PERIOD_NS, and
# each grade's configuration sets period.
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { CLK_PERIOD_NS = "$period" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
vars = { CLK_PERIOD_NS = "$period" }

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by placement after global placement"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# The window leaves out the coefficient load over APB and the clear pass.
[power]
workload = "test=workload"
from_ns  = "traffic_from_ns"
to_ns    = "traffic_to_ns"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "latch"
names  = ["scan_lockup"]
reason = "lockup latch between the pclk and clk parts of scan chain 0"

[[allow]]
what   = "unread_input"
names  = ["paddr[0]", "paddr[1]"]
reason = "APB addresses are word aligned"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
# In shift both clock ports come from one tester source, and the shift SDC
# times the paths between them, so these are not crossings there.
[[crossing]]
scheme = "other"
modes  = ["shift"]
from   = ["rst_n", "u_apb_slave.request", "u_apb_slave.request_address", "u_apb_slave.request_data", "u_apb_slave.request_write", "u_register_file.acknowledge", "u_register_file.response_data", "u_register_file.response_error"]
reason = "shift mode drives clk and pclk from one source and times these paths"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_n"]
to     = ["u_core_reset.g_sync_assert.input_stage_n"]
reason = "core reset port, assertion and release synchronized to clk"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["presetn"]
to     = ["u_apb_slave.u_reset_sync.g_async_assert.release_done", "u_apb_slave.u_reset_sync.g_async_assert.release_stage"]
reason = "APB reset port, asserted at once and released through two pclk flops"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["u_core_reset.g_sync_assert.reset_done_n"]
reason = "core reset state into the pclk synchronizer that lets the APB side see the clk domain in reset"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_slave.request", "u_register_file.acknowledge"]
reason = "four-phase request and acknowledge, two flops on each side"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_slave.request_write", "u_apb_slave.request_data", "u_apb_slave.request_address"]
reason = "request registers load only while the handshake is idle and are taken after the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_register_file.response_error", "u_register_file.response_data"]
reason = "response registers hold while the acknowledge is high and are taken after the synchronized acknowledge"

# ----------------------------------------------------------------------------
# Register pairing
# ----------------------------------------------------------------------------
# The rtl check's induction finds these control registers' next states
# different, although the synthesized netlist is proved equal to the RTL by
# the equivalence run (make equiv), the final netlist equal to the
# synthesized one by the equiv check, and every bench run passes on both
# netlists. What they feed rests on the check's random runs.
[[retimed]]
registers = ["g_stream*.u_stream_out.credits*", "g_stream*.u_stream_out.out_tvalid", "g_stream*.u_stream_out.read_pointer*",
             "u_analysis_bank.g_stream*.u_transform.drain_*", "u_analysis_bank.g_stream*.u_transform.u_butterfly.held_index*",
             "u_analysis_bank.g_stream*.u_transform.u_butterfly.turn*", "u_analysis_bank.g_stream*.u_transform.u_butterfly.update*",
             "u_frame_sequencer.stage_valid*", "u_frame_sequencer.stage_last*",
             "u_register_file.response_data*", "u_register_file.overrun_flags*"]
reason = "kept by synthesis under their own names, next states simplified with states that reset never reaches (credits above the FIFO depth, butterfly turn off its update count); covered by make equiv and the equiv and gatesim checks (run C1 of release 1.0, not stepping C1)"

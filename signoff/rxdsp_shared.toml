# SHARED BY EVERY LEVEL
# The port environment, unread inputs, scan and crossings, which do not depend on the capture
# buffer's macro. signoff/rxdsp_common.toml adds release 1.2's macro and modes for the levels built
# on it; the one-SRAM level names its own.
patience = 3

# PORT ENVIRONMENT
# The specification gives no driver or load: a mid-size buffer and 10 fF stand for the neighbouring
# AFE and PCS flops, which sit next to the block's edges.
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# Scan pins are timed in both modes against a tester budget of 2 ns at either end.
[[timing.port]]
name = "scan_*"
modes = ["func", "shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# In shift only the chains are timed at 40 ns; the functional pins keep at least their own budgets.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "registers are word-aligned and no field reaches above bit 23, so these bus bits are ignored as the interface specification states"

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

# RESETS
[[crossing]]
scheme = "reset"
from = ["rst_dsp_n", "presetn"]
modes = ["func"]
reason = "both resets are asynchronous pins, released through two-flop reset synchronizers in each domain"

[[crossing]]
scheme = "other"
from = ["rst_dsp_n", "presetn"]
modes = ["shift"]
reason = "scan_mode takes every internal reset straight from its pin so that the tester controls it"

# HANDSHAKE REQUESTS AND ACKNOWLEDGES
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.config_request", "u_regs.u_dsp.config_acknowledge", "u_regs.u_dsp.status_request", "u_regs.status_acknowledge", "u_regs.read_request", "u_regs.u_dsp.read_acknowledge"]
reason = "four-phase request and acknowledge levels, each through a two-flop synchronizer"

# HELD DATA
# The monitor's slice of the status holding register loads with the rest of it.
[[crossing]]
scheme = "qualified"
from = ["u_regs.hold_index", "u_regs.hold_data", "u_regs.u_dsp.g_status_hold[*].hold", "u_regs.u_dsp.status_hold_mse", "u_regs.capture_address", "u_regs.u_dsp.read_return"]
reason = "holding registers that stay stable while the request or acknowledge that qualifies them is up"

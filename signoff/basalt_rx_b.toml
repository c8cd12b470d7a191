include = "signoff/basalt_rx.limits.toml"
name = "basalt_rx-b"
design = "eco/stepping_b.json"

# STEPPING B
# A metal-only change of the base layout: no cell is added or moved, and the base layers of the final
# database stay exactly as they were. The power feed points join this file with the base's.

# The netlist for equiv is the patched RTL's synthesis with the canceller kept as the base synthesized it, plus the
# cone of its one new output (scripts/stepb_synth_graft.py): the canceller's resynthesis maps its products anew, and
# 20 of their registers were undecided against the layout (R14B). rtl compares the layout with the patched RTL itself.
[files]
synth = "build/stepb/flow/1_synth_graft.v"
odb = "build/stepb/flow/6_final.odb"
gds = "build/stepb/flow/6_final.gds"

[frozen]
start = "build/flow/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers"]
reason = "stepping B changes only metal and via layers: the spare cells placed in the base take the new logic"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

# MODES

[[mode]]
name = "func"
sdc = ["constraints/basalt_rx.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/basalt_rx.shift.sdc"]

# PORTS OUTSIDE THE SPECIFICATION'S BUDGETS
# Clocks, resets, test and scan ports in functional mode, and every port in shift mode, where scan ports take 20 ns of the 50 ns period and the functional ports keep their functional delays.

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "sg13g2_buf_2"
load_ff = 15

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_2"
load_ff = 15

# MACROS

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

# SCAN

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops at the floorplan and the chains are stitched after placement, so the netlist from synthesis has neither"

# UNREAD INPUTS

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "the registers are 32-bit words, and the interface specification ignores byte address bits 1:0"

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "a transfer starts in its setup phase on PSEL; PREADY cannot rise before the access phase, because the request and its acknowledge each pass a two-flop synchronizer, so PENABLE adds nothing to the slave's decisions"

# CROSSINGS

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "with test_mode high each reset bypasses its synchronizer and drives the registers straight from the pin, which the tester holds steady while it shifts"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n asserts asynchronously and is released to the clk registers through the two-flop synchronizer u_core_reset"

[[crossing]]
scheme = "reset"
from = ["presetn"]
modes = ["func"]
reason = "presetn asserts asynchronously and is released to the pclk registers through the two-flop synchronizer u_apb_reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs*request"]
reason = "the APB request crosses from pclk to clk through u_request_sync, the first half of the four-phase handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs*acknowledge"]
reason = "the core's acknowledge returns to pclk through u_acknowledge_sync and completes the four-phase handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset*stage2"]
reason = "the bridge samples the synchronized core reset through u_core_reset_sync, so it refuses accesses while the core is in reset"

[[crossing]]
scheme = "qualified"
from = ["u_regs*request_write", "u_regs*request_address", "u_regs*request_wdata"]
reason = "held from before the request rises until the acknowledge is seen, and read in clk only while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_regs*response_rdata", "u_regs*response_error"]
reason = "written in clk before the acknowledge rises and read in pclk only once the synchronized acknowledge is high"

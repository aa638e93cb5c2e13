include = "signoff/flu.limits.toml"
name = "flu_eco1"
design = "build/eco1/src/design.json"

# the patched RTL, resynthesized, and the layout of the metal-only change
[files]
synth = "build/eco1/synth/flu.v"
odb = "build/eco1/final.odb"
gds = "build/eco1/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/flu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/flu_shift.sdc"]

# The flow's run-time copies of the SRAM abstracts give every input pin an antenna gate area,
# which the kit's abstracts lack.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flu/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flu/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

# hresetn is released on an hclk edge, so its release is timed from the AHB inputs' budget.
[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.0, 9.0]

# In shift, every port is timed to the test clock within half its period of the mean register
# clock arrival: scan_in and scan_out by the tester, the functional ports only so that no path
# through them is left unconstrained.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.macro_pin]]
name = ["*u_sram/addr0*", "*u_sram/addr1*", "*u_sram/wmask0*"]
reason = "the SRAM view limits slew to 0.04 ns, its largest table index, which no cell meets; its tables are flat in slew, and the SDC holds these pins to 0.75 ns"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops after the floorplan and the chains are stitched by location after global placement; the RTL ties scan_out low until then"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]", "ahb_hsize"]
reason = "every access is to a whole word, so the byte address and the transfer size are not decoded, and htrans[1] alone marks an active transfer"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no writable register field lies above bit 18"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "dlxtn lockup latches hold the last bit of one clock domain for half a shift cycle where a scan chain passes into the next domain"

# The record builders load their site number into the top two record bits. Those bits have no
# reset, so synthesis takes their power-up value as the constant they load and removes the bits
# that are 1; the FIFO entries then read the constant.
[[retimed]]
registers = ["g_site[1].u_builder.record[62]", "g_site[2].u_builder.record[63]", "g_site[3].u_builder.record[62]", "g_site[3].u_builder.record[63]"]
reason = "synthesis replaces the site-number bits of the record builders, loaded with a constant and without reset, by that constant"

# crossings between the three clocks
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.command_request_q*", "u_regs.pattern_request_q*", "u_regs.drain_request_q*", "u_regs.command_ack_q*", "u_regs.snapshot_ack_q*", "u_regs.drain_ack_q*"]
reason = "four-phase request and acknowledge of the command channel and of the two status snapshots"

[[crossing]]
scheme = "synchroniser"
from = ["u_record_buffer.read_gray*", "u_record_buffer.write_gray*"]
reason = "Gray-coded record buffer pointers, one bit changes per step"

[[crossing]]
scheme = "qualified"
from = ["u_regs.command_q*", "u_regs.transfer_q*"]
reason = "command code and configuration transfer register, frozen while the request is high and taken once the synchronized request has risen"

[[crossing]]
scheme = "qualified"
from = ["u_regs.result_refused_q*", "u_regs.result_aborted_q*", "u_regs.snapshot_q*", "u_regs.snapshot_loaded_q*", "u_regs.drain_snapshot_q*", "u_regs.drain_loaded_q*", "spare_clk_pat_16_flop_b"]
reason = "command result and status snapshots, held while the acknowledge is high and taken once the synchronized acknowledge has risen; spare_clk_pat_16_flop_b is the DROPPED bit of the status snapshot, loaded and copied with it"

[[crossing]]
scheme = "reset"
from = ["rst_pat_n", "rst_drain_n"]
modes = ["func"]
reason = "asynchronous reset ports, released through two-flop reset synchronizers"

[[crossing]]
scheme = "other"
from = ["rst_pat_n", "rst_drain_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the tester drives the domain resets directly and holds them inactive while shifting"

# ECO 1 is a change in metal alone on the release 1.2 layout
[frozen]
start = "build/flu/final.odb"
keep = ["ports", "base_layers", "pins", "pin_order", "outline"]
layers = ["mcon", "met1", "via", "met2", "via2", "met3", "via3", "met4", "via4", "met5"]
except = [
    "_17227_",
    "_18207_",
    "_18311_",
    "_18597_",
    "eco1_burst_any_013",
    "eco1_burst_any_013_local",
    "eco1_burst_none",
    "eco1_burst_none_01",
    "eco1_burst_none_3",
    "eco1_clear_far",
    "eco1_clear_n",
    "eco1_clk_pat_16_high",
    "eco1_copy_dropped",
    "eco1_copy_dropped_next",
    "eco1_dropped",
    "eco1_dropped_kept_n",
    "eco1_dropped_next",
    "eco1_full_0",
    "eco1_full_0_n",
    "eco1_full_0_n_local",
    "eco1_hclk_65_high",
    "eco1_none_01",
    "eco1_none_23",
    "eco1_read_data_18",
    "eco1_read_data_18_n",
    "eco1_snapshot_dropped",
    "eco1_snapshot_dropped_delay_a",
    "eco1_snapshot_dropped_delay_b",
    "eco1_snapshot_dropped_next",
    "eco1_some",
    "eco1_some_local",
    "eco1_status_load",
    "eco1_status_valid_n",
    "g_site[0].u_fifo.clear_q",
    "g_site[0].u_fifo.drop_burst_q",
    "g_site[1].u_fifo.drop_burst_q",
    "g_site[1].u_fifo.drop_full_q",
    "g_site[2].u_fifo.drop_burst_q",
    "g_site[2].u_fifo.drop_full_q",
    "g_site[3].u_fifo.drop_burst_q",
    "g_site[3].u_fifo.drop_full_q",
    "net3940",
    "net5321",
    "net6056",
    "spare_clk_pat_16_low",
    "spare_clk_pat_22_low",
    "spare_clk_pat_35_low",
    "spare_clk_pat_48_low",
    "spare_clk_pat_51_low",
    "spare_hclk_65_low",
    "spare_hclk_67_low"
]
reason = "the patch nets of ECO 1 (eco/drop_summary.gates): the new nets, the existing nets that gain a spare pin, the tie nets of the spare groups used, and the read-data net that the new gate now drives"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 51

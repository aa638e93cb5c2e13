include = "signoff/flu.limits.toml"
design = "design.json"

[files]
synth = "build/flu/synth/flu.v"
odb = "build/flu/final.odb"
gds = "build/flu/final.gds"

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
from = ["u_regs.result_refused_q*", "u_regs.result_aborted_q*", "u_regs.snapshot_q*", "u_regs.snapshot_loaded_q*", "u_regs.drain_snapshot_q*", "u_regs.drain_loaded_q*"]
reason = "command result and status snapshots, held while the acknowledge is high and taken once the synchronized acknowledge has risen"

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

# ECO 1: gate-level patch of the DROPPED status bit on the spare cells of release 1.2
# instance  cell  pin=net ...   (eco1_* nets are new, every other net exists in release 1.2)

# any of sites 0, 1 and 3 dropping into a burst, beside their drop registers in the record band
# The o21ai keeps its A2 on the tie-low net and serves as a two-input NAND.
spare_clk_pat_22_nor_a       sky130_fd_sc_hd__nor2_1         A=g_site[0].u_fifo.drop_burst_q B=g_site[1].u_fifo.drop_burst_q Y=eco1_burst_none_01
spare_clk_pat_22_inverter_a  sky130_fd_sc_hd__inv_2          A=g_site[3].u_fifo.drop_burst_q Y=eco1_burst_none_3
spare_clk_pat_22_oai         sky130_fd_sc_hd__o21ai_1        A1=eco1_burst_none_01 B1=eco1_burst_none_3 Y=eco1_burst_any_013_local
# the result crosses the row channel to the flag
spare_clk_pat_22_buffer      sky130_fd_sc_hd__buf_8          A=eco1_burst_any_013_local X=eco1_burst_any_013

# full drops of sites 2 and 3 and every burst drop, in the hclk group beside the site registers
# The o21ai keeps its A2 on the tie-low net and serves as a two-input NAND, and the buffer drives
# the result up to the flag.
spare_hclk_67_nor_a          sky130_fd_sc_hd__nor2_1         A=g_site[2].u_fifo.drop_full_q B=g_site[3].u_fifo.drop_full_q Y=eco1_none_23
spare_hclk_67_nor_b          sky130_fd_sc_hd__nor2_1         A=eco1_burst_any_013 B=g_site[2].u_fifo.drop_burst_q Y=eco1_burst_none
spare_hclk_67_oai            sky130_fd_sc_hd__o21ai_1        A1=eco1_none_23 B1=eco1_burst_none Y=eco1_some_local
spare_hclk_67_buffer         sky130_fd_sc_hd__buf_8          A=eco1_some_local X=eco1_some

# clear sticky of site 0, buffered beside its register
spare_clk_pat_48_buffer      sky130_fd_sc_hd__buf_8          A=g_site[0].u_fifo.clear_q X=eco1_clear_far

# drop flag, set by any drop pulse and cleared with the drop counters
# The o21ai with B1 high serves as a NOR gate.
# Site 0's full drop is taken from the register's free Q_N, since its Q net is at the slew limit,
# and the buf_8 of the group beside the register drives it down to the flag, where the XOR with B
# high inverts it back.
g_site[0].u_fifo.drop_full_q$_DFF_PN0_  sky130_fd_sc_hd__sdfrbp_1  Q_N=eco1_full_0_n_local
spare_clk_pat_51_buffer      sky130_fd_sc_hd__buf_8          A=eco1_full_0_n_local X=eco1_full_0_n
spare_clk_pat_16_diode_b     sky130_fd_sc_hd__diode_2        DIODE=eco1_full_0_n
spare_clk_pat_16_xor         sky130_fd_sc_hd__xor2_1         A=eco1_full_0_n B=eco1_clk_pat_16_high X=eco1_full_0
spare_clk_pat_16_oai         sky130_fd_sc_hd__o21ai_1        A1=eco1_full_0 A2=g_site[1].u_fifo.drop_full_q B1=eco1_clk_pat_16_high Y=eco1_none_01
# the long branch from the hclk group breaks the met2 side-area ratio at the AOI without a diode
spare_clk_pat_16_diode_a     sky130_fd_sc_hd__diode_2        DIODE=eco1_some
spare_clk_pat_16_inverter_a  sky130_fd_sc_hd__inv_2          A=eco1_clear_far Y=eco1_clear_n
spare_clk_pat_16_aoi         sky130_fd_sc_hd__a21oi_1        A1=eco1_dropped A2=eco1_clear_n B1=eco1_some Y=eco1_dropped_kept_n
spare_clk_pat_16_nand_b      sky130_fd_sc_hd__nand2_1        A=eco1_dropped_kept_n B=eco1_none_01 Y=eco1_dropped_next
spare_clk_pat_16_flop_a      sky130_fd_sc_hd__dfrtp_1        D=eco1_dropped_next RESET_B=net6056 Q=eco1_dropped

# status snapshot bit, loaded with the snapshot and without reset
spare_clk_pat_16_tie         sky130_fd_sc_hd__conb_1         HI=eco1_clk_pat_16_high
spare_clk_pat_16_mux         sky130_fd_sc_hd__mux2_1         A0=eco1_dropped A1=eco1_snapshot_dropped S=net3940 X=eco1_snapshot_dropped_next
spare_clk_pat_16_flop_b      sky130_fd_sc_hd__dfrtp_1        D=eco1_snapshot_dropped_next RESET_B=eco1_clk_pat_16_high Q=eco1_snapshot_dropped

# hclk copy bit, loaded with the copy and without reset
# The two delay cells keep the shift-mode hold check from the clk_pat tree to the hclk tree with
# the clock-port skew that the top may add.
spare_hclk_65_delay_a        sky130_fd_sc_hd__dlygate4sd3_1  A=eco1_snapshot_dropped X=eco1_snapshot_dropped_delay_a
spare_hclk_65_delay_b        sky130_fd_sc_hd__dlygate4sd3_1  A=eco1_snapshot_dropped_delay_a X=eco1_snapshot_dropped_delay_b
spare_hclk_65_tie            sky130_fd_sc_hd__conb_1         HI=eco1_hclk_65_high
spare_hclk_65_mux            sky130_fd_sc_hd__mux2_1         A0=eco1_snapshot_dropped_delay_b A1=eco1_copy_dropped S=_18597_ X=eco1_copy_dropped_next
spare_hclk_65_flop_a         sky130_fd_sc_hd__dfrtp_1        D=eco1_copy_dropped_next RESET_B=eco1_hclk_65_high Q=eco1_copy_dropped

# STATUS read data bit 18: the old read data, or DROPPED on a loading STATUS read
spare_clk_pat_35_nand_a      sky130_fd_sc_hd__nand2_1        A=_18311_ B=_18207_ Y=eco1_status_valid_n
spare_clk_pat_35_nor_a       sky130_fd_sc_hd__nor2_1         A=eco1_status_valid_n B=net5321 Y=eco1_status_load
spare_clk_pat_35_aoi         sky130_fd_sc_hd__a21oi_1        A1=eco1_status_load A2=eco1_copy_dropped B1=_17227_ Y=eco1_read_data_18_n
spare_clk_pat_35_inverter_a  sky130_fd_sc_hd__inv_2          A=eco1_read_data_18_n Y=eco1_read_data_18
wire1212                     sky130_fd_sc_hd__buf_6          A=eco1_read_data_18

.. ------------------------------------------------------------------
.. worst_paths.rst
.. Worst setup, hold and clock-gating paths of the final layout
.. ------------------------------------------------------------------

===========================
Worst paths of the layout
===========================

1 Run
=====

``make worst-paths`` (scripts/worst_paths.tcl) timed the final netlist of the layout of release 1.5 (commit 72021d1,
the layout of run signoff-1.5) with its own extracted parasitics, maximum RC at the slow corner and minimum RC at the
fast corner, one corner a session, and the SDC of each mode with propagated clocks (run worst-paths-1.5,
runs/runs.rst). The worst slacks equal the sign-off's figures for the same layout: setup +0.668 ns and hold
+0.079 ns. The report of release 1.4 is in the history of this file.

The class of a path follows from its start and end: an SRAM macro pin, a port, the Viterbi decoder's
add-compare-select loop, a scan input (SCD), a reset pin, a clock-gate enable, a synchronizer, the TAP, or the
logic of the unit that holds the end register. Besides the ten worst endpoints of each check, the script lists the
worst endpoint of each class among the worst 5,000 endpoints, and in the shift mode the worst paths from scan_en to
the scan flops' SE pins, the gates' TE pins and the scan outputs. Bist mode gives the same setup endpoints and
slacks as func mode, so only func mode is listed for it.

2 Setup, slow corner
====================

The add-compare-select recursion of the Viterbi decoder leads, ahead of the demapper and the RS solver.

.. list-table:: Ten worst setup endpoints, func mode, slow corner
   :header-rows: 1
   :widths: 10 18 36 36

   * - Slack (ns)
     - Class
     - Start
     - End
   * - +0.668
     - ACS recursion
     - ``u_viterbi.step[7]$_DFF_PP0_/Q``
     - ``u_viterbi.metric[485]$_DFFE_PP_/D``
   * - +0.691
     - ACS recursion
     - ``u_viterbi.step[7]$_DFF_PP0_/Q``
     - ``u_viterbi.staging[53]$_DFFE_PP_/D``
   * - +0.693
     - ACS recursion
     - ``u_viterbi.step[7]$_DFF_PP0_/Q``
     - ``u_viterbi.metric[557]$_DFFE_PP_/D``
   * - +0.726
     - ACS recursion
     - ``u_viterbi.step[7]$_DFF_PP0_/Q``
     - ``u_viterbi.metric[305]$_DFFE_PP_/D``
   * - +0.735
     - u_demapper logic
     - ``u_demapper.stage_carrier[34]$_DFFE_PP0P_/Q``
     - ``u_demapper.noise_word[55]$_DFFE_PP_/D``
   * - +0.750
     - ACS recursion
     - ``u_viterbi.step[7]$_DFF_PP0_/Q``
     - ``u_viterbi.staging[51]$_DFFE_PP_/D``
   * - +0.757
     - u_demapper logic
     - ``u_demapper.stage_carrier[34]$_DFFE_PP0P_/Q``
     - ``u_demapper.noise_word[43]$_DFFE_PP_/D``
   * - +0.763
     - ACS recursion
     - ``u_viterbi.step[7]$_DFF_PP0_/Q``
     - ``u_viterbi.staging[71]$_DFFE_PP_/D``
   * - +0.769
     - ACS recursion
     - ``u_viterbi.step[7]$_DFF_PP0_/Q``
     - ``u_viterbi.metric[377]$_DFFE_PP_/D``
   * - +0.774
     - u_demapper logic
     - ``u_demapper.stage_carrier[34]$_DFFE_PP0P_/Q``
     - ``u_demapper.noise_word[45]$_DFFE_PP_/D``

.. list-table:: Worst setup endpoint of each class, func mode, slow corner
   :header-rows: 1
   :widths: 18 10 36 36

   * - Class
     - Slack (ns)
     - Start
     - End
   * - ACS recursion
     - +0.668
     - ``u_viterbi.step[7]$_DFF_PP0_/Q``
     - ``u_viterbi.metric[485]$_DFFE_PP_/D``
   * - u_demapper logic
     - +0.735
     - ``u_demapper.stage_carrier[34]$_DFFE_PP0P_/Q``
     - ``u_demapper.noise_word[55]$_DFFE_PP_/D``
   * - u_rs_decoder logic
     - +0.798
     - ``u_rs_decoder.u_solver.state[1]$_DFFE_PP0P_/Q``
     - ``u_rs_decoder.u_solver.u_syndromes.ring[3]$_DFFE_PP0P_/D``
   * - u_mbist_nm logic
     - +0.943
     - ``u_mbist_nm.expect_d2$_DFF_PP0_/Q``
     - ``u_mbist_nm.fail[2]$_DFF_PP0_/D``
   * - u_fft logic
     - +0.967
     - ``u_fft.multiplier_y[8]$_DFF_P_/Q``
     - ``u_fft.u_multiplier.partial_high[22]$_DFF_P_/D``
   * - u_viterbi logic
     - +1.373
     - ``u_viterbi.step[0]$_DFF_PP0_/Q``
     - ``u_viterbi.decision[48]$_DFFE_PP_/D``
   * - SRAM read
     - +1.485
     - ``u_di_p2.u_macro/A_DOUT[22]``
     - ``u_di_p2.rdata[22]$_DFF_PP0_/D``
   * - g_phase[2] logic
     - +1.533
     - ``u_config.cfg_clip_level[3]$_DFFE_PP0P_/Q``
     - ``g_phase[2].u_front_end.write_sample[10]$_DFFE_PP0P_/D``
   * - u_frame_ctrl logic
     - +1.565
     - ``u_frame_ctrl.oldest[1]$_DFFE_PP0P_/Q``
     - ``u_frame_ctrl.offer_valid$_DFF_PP0_/D``
   * - port
     - +1.603
     - ``m_axis_tready``
     - ``u_out_stream.output_beat[8]$_DFFE_PP0P_/D``
   * - g_phase[1] logic
     - +1.616
     - ``u_config.cfg_clip_level[3]$_DFFE_PP0P_/Q``
     - ``g_phase[1].u_front_end.write_sample[10]$_DFFE_PP0P_/D``
   * - g_phase[0] logic
     - +1.679
     - ``u_config.cfg_clip_level[3]$_DFFE_PP0P_/Q``
     - ``g_phase[0].u_front_end.write_sample[10]$_DFFE_PP0P_/D``
   * - SRAM input
     - +1.738
     - ``u_mbist_nm.data_bit$_DFFE_PP0P_/Q``
     - ``u_nm_p1.u_macro/A_BIST_DIN[32]``
   * - reset recovery
     - +1.754
     - ``u_reset_sync.sync_stage2$_DFF_PN0_/Q``
     - ``g_phase[0].u_front_end.slot_count[1]$_DFFE_PP0P_/RESET_B``
   * - clock gating
     - +1.882
     - ``u_reset_sync.sync_stage2$_DFF_PN0_/Q``
     - ``u_frame_ctrl.u_frame_gate.u_cell/GATE``
   * - u_mbist_di logic
     - +1.904
     - ``u_mbist_di.expect_d2$_DFF_PP0_/Q``
     - ``u_mbist_di.fail[2]$_DFF_PP0_/D``
   * - u_config logic
     - +2.049
     - ``u_config.port_data[4]$_DFF_PP0_/Q``
     - ``u_config.response_value[12]$_DFFE_PP0P_/D``
   * - scan stitch
     - +2.134
     - ``scan_in[0]``
     - ``g_phase[2].u_front_end.u_profile.level[177]$_DFF_PP0_/SCD``
   * - u_di_p1 logic
     - +2.721
     - ``u_deinterleaver.in_position[2]$_DFFE_PP_/Q``
     - ``u_di_p1.read_pending$_DFF_PP0_/D``
   * - u_sb_p0_a logic
     - +2.804
     - ``u_frame_ctrl.buffer_state[0]$_DFFE_PP0P_/Q``
     - ``u_sb_p0_a.read_pending$_DFF_PP0_/D``
   * - u_sb_p2_a logic
     - +3.015
     - ``u_demapper.dm_phase[0]$_DFFE_PP0P_/Q``
     - ``u_sb_p2_a.read_pending$_DFF_PP0_/D``
   * - u_mbist_sb logic
     - +3.144
     - ``u_mbist_sb.expect_d2$_DFF_PP0_/Q``
     - ``u_mbist_sb.fail[3]$_DFF_PP0_/D``
   * - u_sb_p1_a logic
     - +3.163
     - ``u_demapper.dm_phase[1]$_DFFE_PP0P_/Q``
     - ``u_sb_p1_a.read_pending$_DFF_PP0_/D``
   * - u_sb_p0_b logic
     - +3.238
     - ``u_demapper.dm_phase[0]$_DFFE_PP0P_/Q``
     - ``u_sb_p0_b.read_pending$_DFF_PP0_/D``
   * - u_mbist_rs logic
     - +3.317
     - ``u_frame_ctrl.bist_park_ack$_DFFE_PP0P_/Q``
     - ``u_mbist_rs.state[1]$_DFFE_PP0P_/D``
   * - u_nm_p0 logic
     - +3.327
     - ``dm_clock_ran$_DFF_PP0_/Q``
     - ``u_nm_p0.read_pending$_DFF_PP0_/D``
   * - u_sb_p2_b logic
     - +3.413
     - ``u_demapper.dm_phase[1]$_DFFE_PP0P_/Q``
     - ``u_sb_p2_b.read_pending$_DFF_PP0_/D``
   * - u_di_p0 logic
     - +3.416
     - ``u_deinterleaver.in_position[2]$_DFFE_PP_/Q``
     - ``u_di_p0.read_pending$_DFF_PP0_/D``
   * - u_di_p2 logic
     - +3.418
     - ``u_deinterleaver.in_position[2]$_DFFE_PP_/Q``
     - ``u_di_p2.read_pending$_DFF_PP0_/D``
   * - u_deinterleaver logic
     - +3.633
     - ``u_deinterleaver.in_position[0]$_DFFE_PP_/Q``
     - ``u_deinterleaver.pack[20]$_DFFE_PP_/D``
   * - u_sv logic
     - +3.656
     - ``u_viterbi.step[1]$_DFF_PP0_/Q``
     - ``u_sv.read_pending$_DFF_PP0_/D``
   * - u_mbist_sv logic
     - +3.734
     - ``u_mbist_sv.expect_d2$_DFF_PP0_/Q``
     - ``u_mbist_sv.fail$_DFF_PP0_/D``
   * - u_sb_p1_b logic
     - +3.804
     - ``u_frame_ctrl.buffer_state[11]$_DFFE_PP0P_/Q``
     - ``u_sb_p1_b.read_pending$_DFF_PP0_/D``
   * - u_rs_0 logic
     - +3.995
     - ``u_rs_decoder.state[1]$_DFFE_PP0P_/Q``
     - ``u_rs_0.read_pending$_DFF_PP0_/D``
   * - u_nm_p1 logic
     - +4.547
     - ``dm_clock_ran$_DFF_PP0_/Q``
     - ``u_nm_p1.read_pending$_DFF_PP0_/D``
   * - u_rs_1 logic
     - +4.580
     - ``u_rs_decoder.state[1]$_DFFE_PP0P_/Q``
     - ``u_rs_1.read_pending$_DFF_PP0_/D``
   * - u_out_stream logic
     - +4.601
     - ``u_rs_decoder.fifo_count[2]$_DFF_PP0_/Q``
     - ``u_out_stream.previous_source$_DFFE_PP0P_/D``
   * - u_nm_p2 logic
     - +4.680
     - ``u_nm_p2.bist_en$_DFF_PP0_/Q``
     - ``u_nm_p2.read_pending$_DFF_PP0_/D``
   * - clock crossing
     - +6.088
     - ``trst_n``
     - ``u_ijtag.g_status_sync[2].u_sync.sync_stage1$_DFF_PN0_/RESET_B``
   * - TAP and IJTAG
     - +22.778
     - ``u_tap.state[3]$_DFF_PN0_/Q``
     - ``u_tap.tdo$_DFF_NN0_/D``

3 Hold, fast corner
===================

The AFE input registers and the scan stitches lead, as in release 1.4.

.. list-table:: Ten worst hold endpoints, func mode, fast corner
   :header-rows: 1
   :widths: 10 18 36 36

   * - Slack (ns)
     - Class
     - Start
     - End
   * - +0.079
     - port
     - ``afe2_zc``
     - ``g_phase[2].u_front_end.afe_zc_q$_DFF_PP0_/D``
   * - +0.080
     - scan stitch
     - ``scan_in[7]``
     - ``u_viterbi.metric[306]$_DFFE_PP_/SCD``
   * - +0.092
     - scan stitch
     - ``u_demapper.energy[22]$_DFFE_PP_/Q``
     - ``u_config.g_phase[0].u_overruns.count[6]$_DFF_PP0_/SCD``
   * - +0.100
     - synchronizer
     - ``u_ijtag.g_status_sync[15].u_sync.sync_stage1$_DFF_PN0_/Q``
     - ``u_ijtag.g_status_sync[15].u_sync.sync_stage2$_DFF_PN0_/D``
   * - +0.100
     - port
     - ``s_axis_tdata[4]``
     - ``u_config.port_data[4]$_DFF_PP0_/D``
   * - +0.102
     - port
     - ``afe2_data[8]``
     - ``g_phase[2].u_front_end.afe_data_q[8]$_DFF_PP0_/D``
   * - +0.102
     - synchronizer
     - ``u_ijtag.g_status_sync[14].u_sync.sync_stage1$_DFF_PN0_/Q``
     - ``u_ijtag.g_status_sync[14].u_sync.sync_stage2$_DFF_PN0_/D``
   * - +0.103
     - port
     - ``afe2_data[5]``
     - ``g_phase[2].u_front_end.afe_data_q[5]$_DFF_PP0_/D``
   * - +0.103
     - scan stitch
     - ``u_demapper.soft_position[0]$_DFFE_PP0P_/Q``
     - ``u_deinterleaver.in_valid$_DFF_PP0_/SCD``
   * - +0.103
     - scan stitch
     - ``u_demapper.phase_rotation_im[0]$_DFFE_PP0P_/Q``
     - ``g_phase[2].u_front_end.position[3]$_DFFE_PP0P_/SCD``

.. list-table:: Worst hold endpoint of each class, func mode, fast corner
   :header-rows: 1
   :widths: 18 10 36 36

   * - Class
     - Slack (ns)
     - Start
     - End
   * - port
     - +0.079
     - ``afe2_zc``
     - ``g_phase[2].u_front_end.afe_zc_q$_DFF_PP0_/D``
   * - scan stitch
     - +0.080
     - ``scan_in[7]``
     - ``u_viterbi.metric[306]$_DFFE_PP_/SCD``
   * - synchronizer
     - +0.100
     - ``u_ijtag.g_status_sync[15].u_sync.sync_stage1$_DFF_PN0_/Q``
     - ``u_ijtag.g_status_sync[15].u_sync.sync_stage2$_DFF_PN0_/D``
   * - TAP and IJTAG
     - +0.114
     - ``u_tap.idcode_shift[26]$_DFFE_PN0P_/Q``
     - ``u_tap.idcode_shift[25]$_DFFE_PN1P_/D``
   * - SRAM input
     - +0.130
     - ``u_mbist_di.bist_addr[2]$_DFFE_PP0P_/Q``
     - ``u_di_p1.u_macro/A_BIST_ADDR[2]``
   * - g_phase[2] logic
     - +0.156
     - ``g_phase[2].u_front_end.u_profile.level[82]$_DFF_PP0_/Q``
     - ``g_phase[2].u_front_end.u_profile.level[71]$_DFF_PP0_/D``
   * - u_nm_p2 logic
     - +0.157
     - ``u_mbist_nm.bist_sel[2]$_DFFE_PP0P_/Q``
     - ``u_nm_p2.bist_en$_DFF_PP0_/D``
   * - u_frame_ctrl logic
     - +0.157
     - ``u_demapper.result_valid$_DFF_PP0_/Q``
     - ``u_frame_ctrl.dm_pending$_DFFE_PP0P_/D``
   * - g_phase[0] logic
     - +0.160
     - ``g_phase[0].u_front_end.u_profile.level[15]$_DFF_PP0_/Q``
     - ``g_phase[0].u_front_end.u_profile.level[4]$_DFF_PP0_/D``
   * - g_phase[1] logic
     - +0.164
     - ``g_phase[1].u_front_end.u_profile.level[69]$_DFF_PP0_/Q``
     - ``g_phase[1].u_front_end.u_profile.level[58]$_DFF_PP0_/D``
   * - u_mbist_rs logic
     - +0.166
     - ``u_mbist_rs.expect_d1$_DFF_PP0_/Q``
     - ``u_mbist_rs.expect_d2$_DFF_PP0_/D``
   * - u_mbist_nm logic
     - +0.172
     - ``u_mbist_nm.expect_d1$_DFF_PP0_/Q``
     - ``u_mbist_nm.expect_d2$_DFF_PP0_/D``
   * - u_mbist_sv logic
     - +0.173
     - ``u_mbist_sv.read_d1$_DFF_PP0_/Q``
     - ``u_mbist_sv.read_d2$_DFF_PP0_/D``
   * - u_viterbi logic
     - +0.174
     - ``u_viterbi.u_traceback.pipe_final[0]$_DFF_PP0_/Q``
     - ``u_viterbi.u_traceback.pipe_final[1]$_DFF_PP0_/D``
   * - u_symbol_port logic
     - +0.176
     - ``u_symbol_port.dm_index_d1[0]$_DFF_PP0_/Q``
     - ``u_symbol_port.dm_index_d2[0]$_DFF_PP0_/D``
   * - u_mbist_di logic
     - +0.176
     - ``u_mbist_di.read_d1$_DFF_PP0_/Q``
     - ``u_mbist_di.read_d2$_DFF_PP0_/D``
   * - u_mbist_sb logic
     - +0.177
     - ``u_mbist_sb.start_settle[0]$_DFF_PP0_/Q``
     - ``u_mbist_sb.start_settle[1]$_DFF_PP0_/D``
   * - u_deinterleaver logic
     - +0.184
     - ``u_frame_ctrl.block_start[2]$_DFF_PP0_/Q``
     - ``u_deinterleaver.in_block_start[2]$_DFF_PP0_/D``
   * - u_rs_decoder logic
     - +0.186
     - ``u_rs_decoder.pipe_last[0]$_DFF_PP0_/Q``
     - ``u_rs_decoder.pipe_last[1]$_DFF_PP0_/D``
   * - u_nm_p0 logic
     - +0.197
     - ``u_mbist_nm.bist_sel[0]$_DFFE_PP0P_/Q``
     - ``u_nm_p0.bist_en$_DFF_PP0_/D``
   * - u_nm_p1 logic
     - +0.204
     - ``u_mbist_nm.bist_sel[1]$_DFFE_PP0P_/Q``
     - ``u_nm_p1.bist_en$_DFF_PP0_/D``
   * - u_rs_0 logic
     - +0.214
     - ``u_mbist_rs.bist_sel[0]$_DFFE_PP0P_/Q``
     - ``u_rs_0.bist_en$_DFF_PP0_/D``
   * - u_sv logic
     - +0.216
     - ``u_mbist_sv.bist_sel$_DFFE_PP0P_/Q``
     - ``u_sv.bist_en$_DFF_PP0_/D``
   * - u_sb_p1_a logic
     - +0.217
     - ``u_mbist_sb.bist_sel[2]$_DFFE_PP0P_/Q``
     - ``u_sb_p1_a.bist_en$_DFF_PP0_/D``
   * - u_fft logic
     - +0.217
     - ``u_fft.lower_im[1]$_DFF_P_/Q``
     - ``u_fft.fft_wdata[1]$_DFF_P_/D``
   * - u_di_p0 logic
     - +0.217
     - ``u_mbist_di.bist_sel[0]$_DFFE_PP0P_/Q``
     - ``u_di_p0.bist_en$_DFF_PP0_/D``
   * - reset recovery
     - +0.494
     - ``u_reset_sync.sync_stage2$_DFF_PN0_/Q``
     - ``u_frame_ctrl.ctrl[2]$_DFFE_PP0P_/RESET_B``

4 Clock gates
=============

.. list-table:: Worst clock-gating checks, func mode, setup at the slow corner then hold at the fast corner
   :header-rows: 1
   :widths: 10 18 36 36

   * - Slack (ns)
     - Class
     - Start
     - End
   * - +1.882
     - clock gating
     - ``u_reset_sync.sync_stage2$_DFF_PN0_/Q``
     - ``u_frame_ctrl.u_frame_gate.u_cell/GATE``
   * - +1.941
     - clock gating
     - ``u_mbist_di.bist_park_req$_DFFE_PP0P_/Q``
     - ``u_frame_ctrl.u_buffer_gate.u_cell/GATE``
   * - +2.352
     - clock gating
     - ``u_reset_sync.sync_stage2$_DFF_PN0_/Q``
     - ``u_mbist_nm.u_controller_gate.u_cell/GATE``
   * - +0.259
     - clock gating
     - ``u_config.cfg_noise_init_write$_DFF_PP0_/Q``
     - ``u_frame_ctrl.u_ctrl_gate.u_cell/GATE``
   * - +0.301
     - clock gating
     - ``u_rs_1.read_pending$_DFF_PP0_/Q``
     - ``u_rs_1.u_read_gate.u_cell/GATE``
   * - +0.301
     - clock gating
     - ``u_sb_p1_a.read_pending$_DFF_PP0_/Q``
     - ``u_sb_p1_a.u_read_gate.u_cell/GATE``

5 Scan enable and capture, shift mode
=====================================

The shift mode times scan_en as a clk input with 20 ns outside the block and the capture paths at the 50 ns shift
clock (specification 8.1). The path through the output gates to scan_out is the tightest, with 2.010 ns left of
its 5 ns. The capture paths keep over 22 ns of setup, and their hold is that of func mode, since the same registers
and ports take part.

.. list-table:: Worst paths from scan_en, shift mode (setup at the slow corner, hold at the fast corner)
   :header-rows: 1
   :widths: 12 14 12 62

   * - Check
     - Pin
     - Slack (ns)
     - End
   * - setup
     - SE
     - +24.022
     - ``u_demapper.weight_shift[3]$_DFFE_PP_/SCE``
   * - setup
     - SE
     - +24.022
     - ``u_demapper.noise_level[1]$_DFFE_PP_/SCE``
   * - setup
     - SE
     - +24.022
     - ``u_demapper.noise_level[0]$_DFFE_PP_/SCE``
   * - setup
     - TE
     - +24.263
     - ``u_out_stream.u_beat_gate.u_cell/SCE``
   * - setup
     - TE
     - +24.311
     - ``g_phase[2].u_front_end.u_sample_gate.u_cell/SCE``
   * - setup
     - TE
     - +24.502
     - ``g_phase[2].u_front_end.u_profile.u_gate.u_cell/SCE``
   * - setup
     - scan_out
     - +2.010
     - ``scan_out[0]``
   * - setup
     - scan_out
     - +2.109
     - ``scan_out[2]``
   * - setup
     - scan_out
     - +2.129
     - ``scan_out[3]``
   * - hold
     - SE
     - +0.245
     - ``u_deinterleaver.in_position[8]$_DFFE_PP_/SCE``
   * - hold
     - SE
     - +0.246
     - ``u_deinterleaver.in_position[10]$_DFFE_PP_/SCE``
   * - hold
     - SE
     - +0.246
     - ``u_deinterleaver.in_position[11]$_DFFE_PP_/SCE``
   * - hold
     - TE
     - +0.435
     - ``u_deinterleaver.u_arrival_gate.u_cell/SCE``
   * - hold
     - TE
     - +0.470
     - ``u_config.g_phase[0].u_overruns.u_count_gate.u_cell/SCE``
   * - hold
     - TE
     - +0.475
     - ``u_config.g_phase[2].u_uncorrectable.u_count_gate.u_cell/SCE``
   * - hold
     - scan_out
     - +0.577
     - ``scan_out[6]``
   * - hold
     - scan_out
     - +0.602
     - ``scan_out[5]``
   * - hold
     - scan_out
     - +0.721
     - ``scan_out[1]``

.. list-table:: Worst setup endpoint of each class, shift mode, slow corner
   :header-rows: 1
   :widths: 18 10 36 36

   * - Class
     - Slack (ns)
     - Start
     - End
   * - port
     - +2.010
     - ``scan_en``
     - ``scan_out[0]``
   * - TAP and IJTAG
     - +22.778
     - ``u_tap.state[3]$_DFF_PN0_/Q``
     - ``u_tap.tdo$_DFF_NN0_/D``
   * - scan stitch
     - +22.968
     - ``scan_in[0]``
     - ``g_phase[2].u_front_end.u_profile.level[177]$_DFF_PP0_/SCD``
   * - clock gating
     - +24.263
     - ``scan_en``
     - ``u_out_stream.u_beat_gate.u_cell/SCE``
   * - clock crossing
     - +43.909
     - ``rst_n``
     - ``g_phase[0].u_front_end.slot_count[0]$_DFFE_PP0P_/RESET_B``
   * - synchronizer
     - +48.963
     - ``u_ijtag.g_status_sync[2].u_sync.sync_stage1$_DFF_PN0_/Q``
     - ``u_ijtag.g_status_sync[2].u_sync.sync_stage2$_DFF_PN0_/D``

.. list-table:: Worst hold endpoint of each class, shift mode, fast corner
   :header-rows: 1
   :widths: 18 10 36 36

   * - Class
     - Slack (ns)
     - Start
     - End
   * - port
     - +0.079
     - ``afe2_zc``
     - ``g_phase[2].u_front_end.afe_zc_q$_DFF_PP0_/D``
   * - scan stitch
     - +0.080
     - ``scan_in[7]``
     - ``u_viterbi.metric[306]$_DFFE_PP_/SCD``
   * - synchronizer
     - +0.100
     - ``u_ijtag.g_status_sync[15].u_sync.sync_stage1$_DFF_PN0_/Q``
     - ``u_ijtag.g_status_sync[15].u_sync.sync_stage2$_DFF_PN0_/D``
   * - TAP and IJTAG
     - +0.114
     - ``u_tap.idcode_shift[26]$_DFFE_PN0P_/Q``
     - ``u_tap.idcode_shift[25]$_DFFE_PN1P_/D``
   * - SRAM input
     - +0.130
     - ``u_mbist_di.bist_addr[2]$_DFFE_PP0P_/Q``
     - ``u_di_p1.u_macro/A_BIST_ADDR[2]``
   * - g_phase[2] logic
     - +0.156
     - ``g_phase[2].u_front_end.u_profile.level[82]$_DFF_PP0_/Q``
     - ``g_phase[2].u_front_end.u_profile.level[71]$_DFF_PP0_/D``
   * - u_nm_p2 logic
     - +0.157
     - ``u_mbist_nm.bist_sel[2]$_DFFE_PP0P_/Q``
     - ``u_nm_p2.bist_en$_DFF_PP0_/D``
   * - u_frame_ctrl logic
     - +0.157
     - ``u_demapper.result_valid$_DFF_PP0_/Q``
     - ``u_frame_ctrl.dm_pending$_DFFE_PP0P_/D``
   * - g_phase[0] logic
     - +0.160
     - ``g_phase[0].u_front_end.u_profile.level[15]$_DFF_PP0_/Q``
     - ``g_phase[0].u_front_end.u_profile.level[4]$_DFF_PP0_/D``
   * - g_phase[1] logic
     - +0.164
     - ``g_phase[1].u_front_end.u_profile.level[69]$_DFF_PP0_/Q``
     - ``g_phase[1].u_front_end.u_profile.level[58]$_DFF_PP0_/D``
   * - u_mbist_rs logic
     - +0.166
     - ``u_mbist_rs.expect_d1$_DFF_PP0_/Q``
     - ``u_mbist_rs.expect_d2$_DFF_PP0_/D``
   * - u_mbist_nm logic
     - +0.172
     - ``u_mbist_nm.expect_d1$_DFF_PP0_/Q``
     - ``u_mbist_nm.expect_d2$_DFF_PP0_/D``
   * - u_mbist_sv logic
     - +0.173
     - ``u_mbist_sv.read_d1$_DFF_PP0_/Q``
     - ``u_mbist_sv.read_d2$_DFF_PP0_/D``
   * - u_viterbi logic
     - +0.174
     - ``u_viterbi.u_traceback.pipe_final[0]$_DFF_PP0_/Q``
     - ``u_viterbi.u_traceback.pipe_final[1]$_DFF_PP0_/D``
   * - u_symbol_port logic
     - +0.176
     - ``u_symbol_port.dm_index_d1[0]$_DFF_PP0_/Q``
     - ``u_symbol_port.dm_index_d2[0]$_DFF_PP0_/D``
   * - u_mbist_di logic
     - +0.176
     - ``u_mbist_di.read_d1$_DFF_PP0_/Q``
     - ``u_mbist_di.read_d2$_DFF_PP0_/D``
   * - u_mbist_sb logic
     - +0.177
     - ``u_mbist_sb.start_settle[0]$_DFF_PP0_/Q``
     - ``u_mbist_sb.start_settle[1]$_DFF_PP0_/D``
   * - u_deinterleaver logic
     - +0.184
     - ``u_frame_ctrl.block_start[2]$_DFF_PP0_/Q``
     - ``u_deinterleaver.in_block_start[2]$_DFF_PP0_/D``
   * - u_rs_decoder logic
     - +0.186
     - ``u_rs_decoder.pipe_last[0]$_DFF_PP0_/Q``
     - ``u_rs_decoder.pipe_last[1]$_DFF_PP0_/D``
   * - u_nm_p0 logic
     - +0.197
     - ``u_mbist_nm.bist_sel[0]$_DFFE_PP0P_/Q``
     - ``u_nm_p0.bist_en$_DFF_PP0_/D``
   * - u_nm_p1 logic
     - +0.204
     - ``u_mbist_nm.bist_sel[1]$_DFFE_PP0P_/Q``
     - ``u_nm_p1.bist_en$_DFF_PP0_/D``
   * - u_rs_0 logic
     - +0.214
     - ``u_mbist_rs.bist_sel[0]$_DFFE_PP0P_/Q``
     - ``u_rs_0.bist_en$_DFF_PP0_/D``
   * - u_sv logic
     - +0.216
     - ``u_mbist_sv.bist_sel$_DFFE_PP0P_/Q``
     - ``u_sv.bist_en$_DFF_PP0_/D``
   * - u_sb_p1_a logic
     - +0.217
     - ``u_mbist_sb.bist_sel[2]$_DFFE_PP0P_/Q``
     - ``u_sb_p1_a.bist_en$_DFF_PP0_/D``
   * - u_fft logic
     - +0.217
     - ``u_fft.lower_im[1]$_DFF_P_/Q``
     - ``u_fft.fft_wdata[1]$_DFF_P_/D``
   * - u_di_p0 logic
     - +0.217
     - ``u_mbist_di.bist_sel[0]$_DFFE_PP0P_/Q``
     - ``u_di_p0.bist_en$_DFF_PP0_/D``


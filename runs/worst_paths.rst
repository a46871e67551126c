.. ------------------------------------------------------------------
.. worst_paths.rst
.. Worst setup, hold and clock-gating paths of the final layout
.. ------------------------------------------------------------------

===========================
Worst paths of the layout
===========================

1 Run
=====

``make worst-paths`` (scripts/worst_paths.tcl) timed the final netlist of the layout of release 1.3, which equals byte for byte
that of run release-signoff-1.3 (RTL and scripts of commit 2cd4689, tag v1.3), with its own extracted parasitics, maximum RC at the slow corner and minimum RC
at the fast corner, one corner a session, and the SDC of each mode with propagated clocks (run worst-paths-1.4,
runs/runs.rst). Release 1.4 keeps this layout. The worst slacks equal the sign-off's figures for the same layout in
run release-signoff-1.3: setup +1.029 ns, hold +0.078 ns, clock-gating setup +1.998 ns and hold +0.332 ns.

The class of a path follows from its start and end: an SRAM macro pin, a port, the Viterbi decoder's
add-compare-select loop, a scan input (SCD), a reset pin, a clock-gate enable, a synchronizer, the TAP, or the
logic of the unit that holds the end register. Besides the ten worst endpoints of each check, the script now lists
the worst endpoint of each class among all timed endpoints (9,259 for setup and 9,074 for hold, one path each).
Bist mode gives the same setup endpoints and slacks as func mode in every class, because its case analysis only
holds the test inputs, so only func mode is listed below.

2 Setup, slow corner
====================

The recursion of the add-compare-select units and the RS solver's syndrome ring lead, within 26 ps of each other.
The SRAM read path of specification 9.3 has 1.427 ns.

.. list-table:: Ten worst setup endpoints, func mode, slow corner
   :header-rows: 1
   :widths: 10 18 36 36

   * - Slack (ns)
     - Class
     - Start
     - End
   * - 1.029
     - ACS recursion
     - ``u_viterbi.step[6]$_DFF_PP0_/Q``
     - ``u_viterbi.metric[17]$_DFFE_PP_/D``
   * - 1.030
     - ACS recursion
     - ``u_viterbi.step[6]$_DFF_PP0_/Q``
     - ``u_viterbi.metric[575]$_DFFE_PP_/D``
   * - 1.032
     - u_rs_decoder logic
     - ``u_rs_decoder.u_solver.state[1]$_DFFE_PP0P_/Q``
     - ``u_rs_decoder.u_solver.u_syndromes.ring[10]$_DFFE_PP0P_/D``
   * - 1.035
     - ACS recursion
     - ``u_viterbi.step[6]$_DFF_PP0_/Q``
     - ``u_viterbi.metric[503]$_DFFE_PP_/D``
   * - 1.044
     - ACS recursion
     - ``u_viterbi.step[6]$_DFF_PP0_/Q``
     - ``u_viterbi.metric[313]$_DFFE_PP_/D``
   * - 1.049
     - u_rs_decoder logic
     - ``u_rs_decoder.u_solver.state[1]$_DFFE_PP0P_/Q``
     - ``u_rs_decoder.u_solver.u_syndromes.ring[12]$_DFFE_PP0P_/D``
   * - 1.051
     - u_rs_decoder logic
     - ``u_rs_decoder.u_solver.step[2]$_DFFE_PP0P_/Q``
     - ``u_rs_decoder.u_solver.u_syndromes.ring[7]$_DFFE_PP0P_/D``
   * - 1.051
     - ACS recursion
     - ``u_viterbi.step[6]$_DFF_PP0_/Q``
     - ``u_viterbi.metric[393]$_DFFE_PP_/D``
   * - 1.051
     - ACS recursion
     - ``u_viterbi.step[6]$_DFF_PP0_/Q``
     - ``u_viterbi.staging[69]$_DFFE_PP_/D``
   * - 1.055
     - ACS recursion
     - ``u_viterbi.step[6]$_DFF_PP0_/Q``
     - ``u_viterbi.metric[323]$_DFFE_PP_/D``

.. list-table:: Worst setup endpoint of each class, func mode, slow corner
   :header-rows: 1
   :widths: 10 18 36 36

   * - Slack (ns)
     - Class
     - Start
     - End
   * - 1.029
     - ACS recursion
     - ``u_viterbi.step[6]$_DFF_PP0_/Q``
     - ``u_viterbi.metric[17]$_DFFE_PP_/D``
   * - 1.032
     - u_rs_decoder logic
     - ``u_rs_decoder.u_solver.state[1]$_DFFE_PP0P_/Q``
     - ``u_rs_decoder.u_solver.u_syndromes.ring[10]$_DFFE_PP0P_/D``
   * - 1.094
     - u_demapper logic
     - ``u_demapper.slot_cycle[2]$_DFFE_PP0P_/Q``
     - ``u_demapper.u_multiplier1.partial_low[22]$_DFF_P_/D``
   * - 1.185
     - u_fft logic
     - ``u_fft.multiplier_y[1]$_DFF_P_/Q``
     - ``u_fft.u_multiplier.partial_low[24]$_DFF_P_/D``
   * - 1.375
     - SRAM input
     - ``dm_clock_ran$_DFF_PP0_/Q``
     - ``u_nm_p2.u_macro/A_WEN``
   * - 1.427
     - SRAM read
     - ``u_di_p1.u_macro/A_DOUT[31]``
     - ``u_di_p1.rdata[31]$_DFF_PP0_/D``
   * - 1.677
     - u_viterbi logic
     - ``u_viterbi.step[1]$_DFF_PP0_/Q``
     - ``u_viterbi.decision[19]$_DFFE_PP_/D``
   * - 1.740
     - u_config logic
     - ``u_config.port_data[0]$_DFF_PP0_/Q``
     - ``u_config.response_value[5]$_DFFE_PP0P_/D``
   * - 1.755
     - port
     - ``m_axis_tready``
     - ``u_out_stream.output_beat[0]$_DFFE_PP0P_/D``
   * - 1.825
     - u_mbist_di logic
     - ``u_mbist_di.expect_d2$_DFF_PP0_/Q``
     - ``u_mbist_di.fail[2]$_DFF_PP0_/D``
   * - 1.879
     - g_phase[2] logic
     - ``g_phase[2].u_front_end.sample_index[1]$_DFFE_PP0P_/Q``
     - ``g_phase[2].u_front_end.period[12]$_DFFE_PP0P_/D``
   * - 1.921
     - reset recovery
     - ``u_reset_sync.sync_stage2$_DFF_PN0_/Q``
     - ``u_mbist_di.u_start_sync.sync_stage1$_DFF_PP0_/RESET_B``
   * - 1.998
     - clock gating
     - ``u_reset_sync.sync_stage2$_DFF_PN0_/Q``
     - ``u_sb_p1_a.u_read_gate.u_cell/GATE``
   * - 2.026
     - scan stitch
     - ``scan_in[4]``
     - ``u_demapper.correlation_re[23]$_DFFE_PP_/SCD``
   * - 2.042
     - g_phase[1] logic
     - ``g_phase[1].u_front_end.sample_index[1]$_DFFE_PP0P_/Q``
     - ``g_phase[1].u_front_end.period[8]$_DFFE_PP0P_/D``
   * - 2.125
     - u_nm_p0 logic
     - ``dm_clock_ran$_DFF_PP0_/Q``
     - ``u_nm_p0.read_pending$_DFF_PP0_/D``
   * - 2.175
     - u_frame_ctrl logic
     - ``u_frame_ctrl.ctrl[0]$_DFFE_PP0P_/Q``
     - ``u_frame_ctrl.buffer_state[0]$_DFFE_PP0P_/D``
   * - 2.216
     - g_phase[0] logic
     - ``u_config.cfg_clip_level[1]$_DFFE_PP0P_/Q``
     - ``g_phase[0].u_front_end.write_sample[10]$_DFFE_PP0P_/D``
   * - 2.332
     - u_mbist_nm logic
     - ``u_mbist_nm.expect_d2$_DFF_PP0_/Q``
     - ``u_mbist_nm.fail[2]$_DFF_PP0_/D``
   * - 2.727
     - u_nm_p1 logic
     - ``dm_clock_ran$_DFF_PP0_/Q``
     - ``u_nm_p1.read_pending$_DFF_PP0_/D``
   * - 2.995
     - u_mbist_sb logic
     - ``u_mbist_sb.expect_d2$_DFF_PP0_/Q``
     - ``u_mbist_sb.fail[0]$_DFF_PP0_/D``
   * - 3.023
     - u_di_p1 logic
     - ``u_deinterleaver.in_position[0]$_DFFE_PP_/Q``
     - ``u_di_p1.read_pending$_DFF_PP0_/D``
   * - 3.107
     - u_sb_p1_b logic
     - ``u_demapper.dm_phase[1]$_DFFE_PP0P_/Q``
     - ``u_sb_p1_b.read_pending$_DFF_PP0_/D``
   * - 3.143
     - u_di_p2 logic
     - ``u_viterbi.cw_phase[1]$_DFFE_PP0P_/Q``
     - ``u_di_p2.read_pending$_DFF_PP0_/D``
   * - 3.147
     - u_sb_p0_a logic
     - ``u_demapper.dm_phase[1]$_DFFE_PP0P_/Q``
     - ``u_sb_p0_a.read_pending$_DFF_PP0_/D``
   * - 3.150
     - u_sb_p1_a logic
     - ``u_demapper.dm_phase[1]$_DFFE_PP0P_/Q``
     - ``u_sb_p1_a.read_pending$_DFF_PP0_/D``
   * - 3.373
     - u_nm_p2 logic
     - ``dm_clock_ran$_DFF_PP0_/Q``
     - ``u_nm_p2.read_pending$_DFF_PP0_/D``
   * - 3.385
     - u_sv logic
     - ``u_viterbi.step[3]$_DFF_PP0_/Q``
     - ``u_sv.read_pending$_DFF_PP0_/D``
   * - 3.524
     - u_sb_p2_a logic
     - ``u_demapper.dm_phase[0]$_DFFE_PP0P_/Q``
     - ``u_sb_p2_a.read_pending$_DFF_PP0_/D``
   * - 3.525
     - u_rs_0 logic
     - ``u_rs_decoder.state[0]$_DFFE_PP0P_/Q``
     - ``u_rs_0.read_pending$_DFF_PP0_/D``
   * - 3.532
     - u_sb_p2_b logic
     - ``u_demapper.dm_phase[0]$_DFFE_PP0P_/Q``
     - ``u_sb_p2_b.read_pending$_DFF_PP0_/D``
   * - 3.598
     - u_sb_p0_b logic
     - ``u_demapper.dm_phase[1]$_DFFE_PP0P_/Q``
     - ``u_sb_p0_b.read_pending$_DFF_PP0_/D``
   * - 3.649
     - u_deinterleaver logic
     - ``u_deinterleaver.in_position[2]$_DFFE_PP_/Q``
     - ``u_deinterleaver.pack[25]$_DFFE_PP_/D``
   * - 3.651
     - u_mbist_sv logic
     - ``u_mbist_sv.expect_d2$_DFF_PP0_/Q``
     - ``u_mbist_sv.fail$_DFF_PP0_/D``
   * - 3.908
     - u_di_p0 logic
     - ``u_deinterleaver.in_phase[0]$_DFF_PP0_/Q``
     - ``u_di_p0.read_pending$_DFF_PP0_/D``
   * - 4.183
     - u_mbist_rs logic
     - ``u_mbist_rs.state[2]$_DFFE_PP0P_/Q``
     - ``u_mbist_rs.step[7]$_DFFE_PP0P_/D``
   * - 4.186
     - u_out_stream logic
     - ``u_rs_decoder.fifo_count[1]$_DFF_PP0_/Q``
     - ``u_out_stream.previous_source$_DFFE_PP0P_/D``
   * - 4.208
     - u_rs_1 logic
     - ``u_rs_decoder.state[0]$_DFFE_PP0P_/Q``
     - ``u_rs_1.read_pending$_DFF_PP0_/D``
   * - 6.139
     - clock crossing
     - ``trst_n``
     - ``u_ijtag.g_status_sync[17].u_sync.sync_stage1$_DFF_PN0_/RESET_B``
   * - 22.694
     - TAP and IJTAG
     - ``u_tap.state[1]$_DFF_PN0_/Q``
     - ``u_tap.tdo_en$_DFF_NN0_/D``
   * - 48.302
     - synchronizer
     - ``u_ijtag.g_status_sync[18].u_sync.sync_stage1$_DFF_PN0_/Q``
     - ``u_ijtag.g_status_sync[18].u_sync.sync_stage2$_DFF_PN0_/D``

.. list-table:: Worst clock-gating setup checks, func mode, slow corner
   :header-rows: 1
   :widths: 10 18 36 36

   * - Slack (ns)
     - Class
     - Start
     - End
   * - 1.998
     - clock gating
     - ``u_reset_sync.sync_stage2$_DFF_PN0_/Q``
     - ``u_sb_p1_a.u_read_gate.u_cell/GATE``
   * - 2.170
     - clock gating
     - ``u_reset_sync.sync_stage2$_DFF_PN0_/Q``
     - ``u_nm_p0.u_read_gate.u_cell/GATE``
   * - 2.213
     - clock gating
     - ``u_reset_sync.sync_stage2$_DFF_PN0_/Q``
     - ``u_nm_p2.u_read_gate.u_cell/GATE``


3 Hold, fast corner
===================

The worst hold paths are scan stitches, synchronizer stages and AFE inputs, each with 78 to 88 ps. The reset pins
have the most hold slack of all classes.

.. list-table:: Ten worst hold endpoints, func mode, fast corner
   :header-rows: 1
   :widths: 10 18 36 36

   * - Slack (ns)
     - Class
     - Start
     - End
   * - 0.078
     - scan stitch
     - ``scan_in[6]``
     - ``u_nm_p1.rdata[20]$_DFF_PP0_/SCD``
   * - 0.079
     - scan stitch
     - ``u_frame_ctrl.buffer_state[10]$_DFFE_PP0P_/Q``
     - ``g_phase[0].u_front_end.interval_known$_DFFE_PP0P_/SCD``
   * - 0.085
     - synchronizer
     - ``u_ijtag.g_status_sync[10].u_sync.sync_stage1$_DFF_PN0_/Q``
     - ``u_ijtag.g_status_sync[10].u_sync.sync_stage2$_DFF_PN0_/D``
   * - 0.086
     - port
     - ``afe2_data[5]``
     - ``g_phase[2].u_front_end.afe_data_q[5]$_DFF_PP0_/D``
   * - 0.087
     - port
     - ``afe2_data[4]``
     - ``g_phase[2].u_front_end.afe_data_q[4]$_DFF_PP0_/D``
   * - 0.087
     - port
     - ``afe2_data[9]``
     - ``g_phase[2].u_front_end.afe_data_q[9]$_DFF_PP0_/D``
   * - 0.087
     - port
     - ``afe2_data[1]``
     - ``g_phase[2].u_front_end.afe_data_q[1]$_DFF_PP0_/D``
   * - 0.088
     - port
     - ``afe1_zc``
     - ``g_phase[1].u_front_end.afe_zc_q$_DFF_PP0_/D``
   * - 0.088
     - synchronizer
     - ``u_ijtag.g_status_sync[0].u_sync.sync_stage1$_DFF_PN0_/Q``
     - ``u_ijtag.g_status_sync[0].u_sync.sync_stage2$_DFF_PN0_/D``
   * - 0.088
     - port
     - ``afe2_data[2]``
     - ``g_phase[2].u_front_end.afe_data_q[2]$_DFF_PP0_/D``

.. list-table:: Worst hold endpoint of each class, func mode, fast corner
   :header-rows: 1
   :widths: 10 18 36 36

   * - Slack (ns)
     - Class
     - Start
     - End
   * - 0.078
     - scan stitch
     - ``scan_in[6]``
     - ``u_nm_p1.rdata[20]$_DFF_PP0_/SCD``
   * - 0.085
     - synchronizer
     - ``u_ijtag.g_status_sync[10].u_sync.sync_stage1$_DFF_PN0_/Q``
     - ``u_ijtag.g_status_sync[10].u_sync.sync_stage2$_DFF_PN0_/D``
   * - 0.086
     - port
     - ``afe2_data[5]``
     - ``g_phase[2].u_front_end.afe_data_q[5]$_DFF_PP0_/D``
   * - 0.109
     - TAP and IJTAG
     - ``u_tap.idcode_shift[22]$_DFFE_PN1P_/Q``
     - ``u_tap.idcode_shift[21]$_DFFE_PN0P_/D``
   * - 0.121
     - SRAM input
     - ``u_viterbi.decision[45]$_DFFE_PP_/Q``
     - ``u_sv.u_macro/A_DIN[45]``
   * - 0.124
     - u_symbol_port logic
     - ``u_symbol_port.dm_index_d1[0]$_DFF_PP0_/Q``
     - ``u_symbol_port.dm_index_d2[0]$_DFF_PP0_/D``
   * - 0.159
     - u_deinterleaver logic
     - ``u_frame_ctrl.block_done[2]$_DFF_PP0_/Q``
     - ``u_deinterleaver.in_block_done[2]$_DFF_PP0_/D``
   * - 0.162
     - g_phase[0] logic
     - ``g_phase[0].u_front_end.u_profile.level[183]$_DFF_PP0_/Q``
     - ``g_phase[0].u_front_end.u_profile.level[172]$_DFF_PP0_/D``
   * - 0.163
     - g_phase[2] logic
     - ``g_phase[2].u_front_end.u_profile.level[18]$_DFF_PP0_/Q``
     - ``g_phase[2].u_front_end.u_profile.level[7]$_DFF_PP0_/D``
   * - 0.164
     - g_phase[1] logic
     - ``g_phase[1].u_front_end.u_profile.level[89]$_DFF_PP0_/Q``
     - ``g_phase[1].u_front_end.u_profile.level[78]$_DFF_PP0_/D``
   * - 0.168
     - u_viterbi logic
     - ``u_viterbi.u_traceback.pipe_valid[0]$_DFF_PP0_/Q``
     - ``u_viterbi.u_traceback.pipe_valid[1]$_DFF_PP0_/D``
   * - 0.177
     - u_mbist_di logic
     - ``u_mbist_di.read_d1$_DFF_PP0_/Q``
     - ``u_mbist_di.read_d2$_DFF_PP0_/D``
   * - 0.177
     - u_demapper logic
     - ``u_frame_ctrl.dm_job_erased$_DFF_PP0_/Q``
     - ``u_demapper.erased$_DFFE_PP0P_/D``
   * - 0.178
     - u_frame_ctrl logic
     - ``u_frame_ctrl.di_check_valid[0]$_DFF_PP0_/Q``
     - ``u_frame_ctrl.di_check_valid[1]$_DFF_PP0_/D``
   * - 0.178
     - u_mbist_rs logic
     - ``u_mbist_rs.start_settle[0]$_DFF_PP0_/Q``
     - ``u_mbist_rs.start_settle[1]$_DFF_PP0_/D``
   * - 0.178
     - u_mbist_nm logic
     - ``u_mbist_nm.read_d1$_DFF_PP0_/Q``
     - ``u_mbist_nm.read_d2$_DFF_PP0_/D``
   * - 0.183
     - u_rs_decoder logic
     - ``u_rs_decoder.pipe_last[0]$_DFF_PP0_/Q``
     - ``u_rs_decoder.pipe_last[1]$_DFF_PP0_/D``
   * - 0.185
     - u_sb_p1_b logic
     - ``u_mbist_sb.bist_sel[3]$_DFFE_PP0P_/Q``
     - ``u_sb_p1_b.bist_en$_DFF_PP0_/D``
   * - 0.186
     - u_sb_p0_a logic
     - ``u_mbist_sb.bist_sel[0]$_DFFE_PP0P_/Q``
     - ``u_sb_p0_a.bist_en$_DFF_PP0_/D``
   * - 0.190
     - u_mbist_sv logic
     - ``u_mbist_sv.expect_d1$_DFF_PP0_/Q``
     - ``u_mbist_sv.expect_d2$_DFF_PP0_/D``
   * - 0.191
     - u_mbist_sb logic
     - ``u_mbist_sb.read_d1$_DFF_PP0_/Q``
     - ``u_mbist_sb.read_d2$_DFF_PP0_/D``
   * - 0.204
     - u_sb_p0_b logic
     - ``u_mbist_sb.bist_sel[1]$_DFFE_PP0P_/Q``
     - ``u_sb_p0_b.bist_en$_DFF_PP0_/D``
   * - 0.204
     - u_sb_p1_a logic
     - ``u_mbist_sb.bist_sel[2]$_DFFE_PP0P_/Q``
     - ``u_sb_p1_a.bist_en$_DFF_PP0_/D``
   * - 0.210
     - ACS recursion
     - ``u_viterbi.u_best.a_valid$_DFF_PP0_/Q``
     - ``u_viterbi.u_best.b_valid$_DFF_PP0_/D``
   * - 0.215
     - u_fft logic
     - ``u_fft.b_im[0]$_DFF_P_/Q``
     - ``u_fft.diff_im[0]$_DFF_P_/D``
   * - 0.419
     - reset recovery
     - ``u_reset_sync.sync_stage2$_DFF_PN0_/Q``
     - ``u_sv.rdata[0]$_DFF_PP0_/RESET_B``

.. list-table:: Worst clock-gating hold checks, func mode, fast corner
   :header-rows: 1
   :widths: 10 18 36 36

   * - Slack (ns)
     - Class
     - Start
     - End
   * - 0.332
     - clock gating
     - ``u_frame_ctrl.overrun[1]$_DFF_PP0_/Q``
     - ``u_config.g_phase[1].u_overruns.u_count_gate.u_cell/GATE``
   * - 0.334
     - clock gating
     - ``u_config.cfg_noise_init_write$_DFF_PP0_/Q``
     - ``u_frame_ctrl.u_ctrl_gate.u_cell/GATE``
   * - 0.334
     - clock gating
     - ``u_rs_1.read_pending$_DFF_PP0_/Q``
     - ``u_rs_1.u_read_gate.u_cell/GATE``


4 Clock gates
=============

The 74 gate enables are timed as clock-gating checks at each gate's GATE pin. The worst setup check is the core
reset's release into the symbol buffers' read gates, and the worst hold check is the overrun strobe into a counter's
gate, each with the margins above.

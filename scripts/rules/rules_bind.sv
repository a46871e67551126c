// ------------------------------------------------------------------
// rules_bind.sv
// Binding of the rule checkers into the block
// ------------------------------------------------------------------

// FFT job port, read on the ungated clock
bind santee_rx rules_fft u_rules_fft (
  .clk         (clk),
  .rst_n       (core_rst_n),
  .job_valid   (fft_job_valid),
  .job_phase   (fft_job_phase),
  .job_buffer  (fft_job_buffer),
  .job_urgent  (fft_job_urgent),
  .job_ready   (fft_job_ready),
  .done_valid  (fft_done_valid),
  .done_phase  (fft_done_phase),
  .done_buffer (fft_done_buffer),
  .fft_req     (fft_req),
  .fft_phase   (fft_phase),
  .fft_buffer  (fft_buffer)
);

// Front ends, each on its own unit clock
bind rx_front_end rules_profile u_rules_profile (
  .clk               (clk),
  .rst_n             (rst_n),
  .afe_data          (afe_data),
  .afe_valid         (afe_valid),
  .afe_zc            (afe_zc),
  .crossing          (crossing),
  .profile_update    (profile_update),
  .profile_level     (u_profile.level),
  .profile_head_slot (u_profile.head_slot)
);

// SRAM wrappers, at the macro pins

bind rx_sram_256x32 rules_sram u_rules_sram (
  .clk               (clk),
  .rst_n             (rst_n),
  .test_enable       (test_enable),
  .macro_enable      (u_macro.A_MEN),
  .write_enable      (u_macro.A_WEN),
  .read_enable       (u_macro.A_REN),
  .bist_macro_enable (u_macro.A_BIST_MEN),
  .bist_write_enable (u_macro.A_BIST_WEN),
  .bist_read_enable  (u_macro.A_BIST_REN),
  .read_clock        (read_clk)
);

bind rx_sram_512x64 rules_sram u_rules_sram (
  .clk               (clk),
  .rst_n             (rst_n),
  .test_enable       (test_enable),
  .macro_enable      (u_macro.A_MEN),
  .write_enable      (u_macro.A_WEN),
  .read_enable       (u_macro.A_REN),
  .bist_macro_enable (u_macro.A_BIST_MEN),
  .bist_write_enable (u_macro.A_BIST_WEN),
  .bist_read_enable  (u_macro.A_BIST_REN),
  .read_clock        (read_clk)
);

bind rx_sram_512x32 rules_sram u_rules_sram (
  .clk               (clk),
  .rst_n             (rst_n),
  .test_enable       (test_enable),
  .macro_enable      (u_macro.A_MEN),
  .write_enable      (u_macro.A_WEN),
  .read_enable       (u_macro.A_REN),
  .bist_macro_enable (u_macro.A_BIST_MEN),
  .bist_write_enable (u_macro.A_BIST_WEN),
  .bist_read_enable  (u_macro.A_BIST_REN),
  .read_clock        (read_clk)
);

bind rx_sram_256x16 rules_sram u_rules_sram (
  .clk               (clk),
  .rst_n             (rst_n),
  .test_enable       (test_enable),
  .macro_enable      (u_macro.A_MEN),
  .write_enable      (u_macro.A_WEN),
  .read_enable       (u_macro.A_REN),
  .bist_macro_enable (u_macro.A_BIST_MEN),
  .bist_write_enable (u_macro.A_BIST_WEN),
  .bist_read_enable  (u_macro.A_BIST_REN),
  .read_clock        (read_clk)
);

bind rx_sram_64x64 rules_sram u_rules_sram (
  .clk               (clk),
  .rst_n             (rst_n),
  .test_enable       (test_enable),
  .macro_enable      (u_macro.A_MEN),
  .write_enable      (u_macro.A_WEN),
  .read_enable       (u_macro.A_REN),
  .bist_macro_enable (u_macro.A_BIST_MEN),
  .bist_write_enable (u_macro.A_BIST_WEN),
  .bist_read_enable  (u_macro.A_BIST_REN),
  .read_clock        (read_clk)
);

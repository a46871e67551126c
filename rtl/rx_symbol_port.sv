// ------------------------------------------------------------------
// rx_symbol_port.sv
// Symbol buffer access between front ends, FFT and demapper
// ------------------------------------------------------------------

module rx_symbol_port
  import rx_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // Owner of each buffer, index 2 * phase + buffer
  input  logic [5:0][1:0]  owner,

  // Front ends (write only)
  input  logic [2:0]       fe_req,
  input  logic [2:0][7:0]  fe_addr,
  input  logic [2:0][31:0] fe_wdata,

  // FFT
  input  logic             fft_req,
  input  logic             fft_we,
  input  logic [7:0]       fft_addr,
  input  logic [31:0]      fft_wdata,
  input  logic [1:0]       fft_phase,
  input  logic             fft_buffer,
  output logic [31:0]      fft_rdata,

  // Demapper (read only)
  input  logic             dm_req,
  input  logic [7:0]       dm_addr,
  input  logic [1:0]       dm_phase,
  input  logic             dm_buffer,
  output logic [31:0]      dm_rdata,

  // Buffer wrappers
  output logic [5:0]       sb_req,
  output logic [5:0]       sb_we,
  output logic [5:0][7:0]  sb_addr,
  output logic [5:0][31:0] sb_wdata,
  input  logic [5:0][31:0] sb_rdata
);

  logic [2:0] fft_index;
  logic [2:0] dm_index;
  logic [2:0] fft_index_d1;
  logic [2:0] fft_index_d2;
  logic [2:0] dm_index_d1;
  logic [2:0] dm_index_d2;

  assign fft_index = {fft_phase, fft_buffer};
  assign dm_index  = {dm_phase, dm_buffer};

  // Request side
  always_comb begin
    for (int b = 0; b < 6; b++) begin
      sb_req[b]   = 1'b0;
      sb_we[b]    = 1'b0;
      sb_addr[b]  = 8'd0;
      sb_wdata[b] = 32'd0;
      case (owner[b])
        OWNER_FRONT_END: begin
          sb_req[b]   = fe_req[b / 2];
          sb_we[b]    = 1'b1;
          sb_addr[b]  = fe_addr[b / 2];
          sb_wdata[b] = fe_wdata[b / 2];
        end
        OWNER_FFT: begin
          sb_req[b]   = fft_req && (fft_index == 3'(b));
          sb_we[b]    = fft_we;
          sb_addr[b]  = fft_addr;
          sb_wdata[b] = fft_wdata;
        end
        OWNER_DEMAPPER: begin
          sb_req[b]   = dm_req && (dm_index == 3'(b));
          sb_addr[b]  = dm_addr;
        end
        default: begin
          sb_req[b]   = 1'b0;
        end
      endcase
    end
  end

  // Read data follows the request by two cycles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fft_index_d1 <= 3'd0;
      fft_index_d2 <= 3'd0;
      dm_index_d1  <= 3'd0;
      dm_index_d2  <= 3'd0;
    end else begin
      fft_index_d1 <= fft_index;
      fft_index_d2 <= fft_index_d1;
      dm_index_d1  <= dm_index;
      dm_index_d2  <= dm_index_d1;
    end
  end

  // Phase 3 does not exist, so its two codes read zero
  always_comb begin
    fft_rdata = 32'd0;
    dm_rdata  = 32'd0;
    for (int b = 0; b < 6; b++) begin
      if (fft_index_d2 == 3'(b)) begin
        fft_rdata = sb_rdata[b];
      end
      if (dm_index_d2 == 3'(b)) begin
        dm_rdata = sb_rdata[b];
      end
    end
  end

endmodule

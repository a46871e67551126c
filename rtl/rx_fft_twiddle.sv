// ------------------------------------------------------------------
// rx_fft_twiddle.sv
// Quarter-wave twiddle table of the 256-point FFT
// ------------------------------------------------------------------

module rx_fft_twiddle (
  input  logic        clk,
  input  logic [6:0]  index,
  output logic [12:0] cos_magnitude,
  output logic [12:0] sin_magnitude,
  output logic        cos_negative
);

  logic [6:0]  cos_index;
  logic [6:0]  sin_index;

  // Quarter wave, round(4096 * sin(2 pi m / 256)) for m = 0..64
  function automatic logic [12:0] quarter(input logic [6:0] m);
    case (m)
      7'd0:   quarter = 13'd0;
      7'd1:   quarter = 13'd101;
      7'd2:   quarter = 13'd201;
      7'd3:   quarter = 13'd301;
      7'd4:   quarter = 13'd401;
      7'd5:   quarter = 13'd501;
      7'd6:   quarter = 13'd601;
      7'd7:   quarter = 13'd700;
      7'd8:   quarter = 13'd799;
      7'd9:   quarter = 13'd897;
      7'd10:  quarter = 13'd995;
      7'd11:  quarter = 13'd1092;
      7'd12:  quarter = 13'd1189;
      7'd13:  quarter = 13'd1285;
      7'd14:  quarter = 13'd1380;
      7'd15:  quarter = 13'd1474;
      7'd16:  quarter = 13'd1567;
      7'd17:  quarter = 13'd1660;
      7'd18:  quarter = 13'd1751;
      7'd19:  quarter = 13'd1842;
      7'd20:  quarter = 13'd1931;
      7'd21:  quarter = 13'd2019;
      7'd22:  quarter = 13'd2106;
      7'd23:  quarter = 13'd2191;
      7'd24:  quarter = 13'd2276;
      7'd25:  quarter = 13'd2359;
      7'd26:  quarter = 13'd2440;
      7'd27:  quarter = 13'd2520;
      7'd28:  quarter = 13'd2598;
      7'd29:  quarter = 13'd2675;
      7'd30:  quarter = 13'd2751;
      7'd31:  quarter = 13'd2824;
      7'd32:  quarter = 13'd2896;
      7'd33:  quarter = 13'd2967;
      7'd34:  quarter = 13'd3035;
      7'd35:  quarter = 13'd3102;
      7'd36:  quarter = 13'd3166;
      7'd37:  quarter = 13'd3229;
      7'd38:  quarter = 13'd3290;
      7'd39:  quarter = 13'd3349;
      7'd40:  quarter = 13'd3406;
      7'd41:  quarter = 13'd3461;
      7'd42:  quarter = 13'd3513;
      7'd43:  quarter = 13'd3564;
      7'd44:  quarter = 13'd3612;
      7'd45:  quarter = 13'd3659;
      7'd46:  quarter = 13'd3703;
      7'd47:  quarter = 13'd3745;
      7'd48:  quarter = 13'd3784;
      7'd49:  quarter = 13'd3822;
      7'd50:  quarter = 13'd3857;
      7'd51:  quarter = 13'd3889;
      7'd52:  quarter = 13'd3920;
      7'd53:  quarter = 13'd3948;
      7'd54:  quarter = 13'd3973;
      7'd55:  quarter = 13'd3996;
      7'd56:  quarter = 13'd4017;
      7'd57:  quarter = 13'd4036;
      7'd58:  quarter = 13'd4052;
      7'd59:  quarter = 13'd4065;
      7'd60:  quarter = 13'd4076;
      7'd61:  quarter = 13'd4085;
      7'd62:  quarter = 13'd4091;
      7'd63:  quarter = 13'd4095;
      7'd64:  quarter = 13'd4096;
      default: quarter = 13'd0;
    endcase
  endfunction

  // cos(n) = sin(64 - n) up to n = 64, then -sin(n - 64); -sin(n) = -sin(128 - n) past 64
  assign cos_index = (index <= 7'd64) ? 7'd64 - index : index - 7'd64;
  assign sin_index = (index <= 7'd64) ? index : 7'd0 - index;

  always_ff @(posedge clk) begin
    cos_magnitude <= quarter(cos_index);
    sin_magnitude <= quarter(sin_index);
    cos_negative  <= (index > 7'd64);
  end

endmodule

// ------------------------------------------------------------------
// rx_pkg.sv
// Constants shared by the receiver units
// ------------------------------------------------------------------

package rx_pkg;

  // Soft values
  localparam logic [3:0] SOFT_ERASED     = 4'b1000;

  // Modulation codes, as carried in the header
  localparam logic [1:0] MOD_DBPSK       = 2'd1;
  localparam logic [1:0] MOD_DQPSK       = 2'd2;
  localparam logic [1:0] MOD_D8PSK       = 2'd3;

  // Demapper job kinds
  localparam logic [1:0] JOB_SEARCH      = 2'd0;
  localparam logic [1:0] JOB_SYNC        = 2'd1;
  localparam logic [1:0] JOB_HEADER      = 2'd2;
  localparam logic [1:0] JOB_DATA        = 2'd3;

  // Symbol buffer owners
  localparam logic [1:0] OWNER_FRONT_END = 2'd0;
  localparam logic [1:0] OWNER_FFT       = 2'd1;
  localparam logic [1:0] OWNER_DEMAPPER  = 2'd2;
  localparam logic [1:0] OWNER_NONE      = 2'd3;

endpackage

// ------------------------------------------------------------------
// rules_fft.sv
// FFT job schedule rules at the job port
// ------------------------------------------------------------------

// The jobs are followed at the job and done handshakes and, for a resumed
// job, at its first symbol port request. Every signal is read as it stands
// before the clk edge.

module rules_fft (
  input logic       clk,
  input logic       rst_n,
  input logic       job_valid,
  input logic [1:0] job_phase,
  input logic       job_buffer,
  input logic       job_urgent,
  input logic       job_ready,
  input logic       done_valid,
  input logic [1:0] done_phase,
  input logic       done_buffer,
  input logic       fft_req,
  input logic [1:0] fft_phase,
  input logic       fft_buffer
);

  localparam int ACCEPT_FIRST = 10;
  localparam int ACCEPT_LAST  = 17;
  localparam int REPORT_LIMIT = 5;

  longint cycle = 0;

  // Running and suspended jobs, named {phase, buffer}
  logic       current_valid;
  logic [2:0] current_job;
  logic       current_urgent;
  logic [7:0] suspended;
  logic [7:0] suspended_urgent;
  logic       done_seen;

  // Urgent offer that waits for a running job that is not urgent
  logic       offer_valid;
  logic [2:0] offer_job;
  logic       offer_accepted;
  logic       waiting;
  logic [2:0] waiting_job;
  logic [2:0] waiting_for;
  longint     waiting_since;

  // Counts
  longint accepts = 0;
  longint suspensions = 0;
  longint arrivals = 0;
  longint withdrawn = 0;
  longint suspend_failures = 0;
  longint arrival_failures = 0;
  longint shortest = -1;
  longint longest = -1;

  function automatic string job_name(logic [2:0] job);
    return $sformatf("%0d.%s", job[2:1], job[0] ? "b" : "a");
  endfunction

  function automatic void clear();
    current_valid    = 1'b0;
    current_job      = 3'd0;
    current_urgent   = 1'b0;
    suspended        = 8'd0;
    suspended_urgent = 8'd0;
    done_seen        = 1'b0;
    offer_valid      = 1'b0;
    offer_job        = 3'd0;
    offer_accepted   = 1'b0;
    waiting          = 1'b0;
    waiting_job      = 3'd0;
    waiting_for      = 3'd0;
    waiting_since    = 0;
  endfunction

  function automatic void suspend_failure(string message);
    suspend_failures++;
    if (suspend_failures <= REPORT_LIMIT)
      $display("RULE 1 FAIL: %s at cycle %0d (%.1f ns)", message, cycle, $realtime);
  endfunction

  function automatic void arrival_failure(string message);
    arrival_failures++;
    if (arrival_failures <= REPORT_LIMIT)
      $display("RULE 1 FAIL: %s at cycle %0d (%.1f ns)", message, cycle, $realtime);
  endfunction

  initial clear();

  // The reset is read at the edge like every other signal, so the cycle
  // count stays that of the bench
  always @(posedge clk) begin
    logic [2:0] job;
    logic       accept;
    logic       offer_now;
    longint     delay;

    cycle++;
    if (!rst_n) begin
      clear();
    end else begin
      accept = job_valid && job_ready;
      job    = {job_phase, job_buffer};

      // Job end
      if (done_valid && !done_seen) begin
        if (current_valid && (current_job == {done_phase, done_buffer})) begin
          current_valid = 1'b0;
        end else begin
          suspend_failure($sformatf("done for job %s, which is not running", job_name({done_phase, done_buffer})));
        end
      end
      done_seen = done_valid;

      // Resume, seen at the suspended job's first request
      if (!current_valid && fft_req && suspended[{fft_phase, fft_buffer}]) begin
        current_valid  = 1'b1;
        current_job    = {fft_phase, fft_buffer};
        current_urgent = suspended_urgent[current_job];
        suspended[current_job] = 1'b0;
      end

      // Arrival of an urgent job. An offer that changes or falls before
      // it is accepted (a park, a reset or another phase's job taking its
      // place) is no longer timed.
      offer_now = job_valid && job_urgent;
      if (waiting && !(offer_now && (job == waiting_job))) begin
        withdrawn++;
        waiting = 1'b0;
      end
      if (offer_now && !(offer_valid && (offer_job == job) && !offer_accepted)) begin
        if (current_valid && !current_urgent) begin
          waiting       = 1'b1;
          waiting_job   = job;
          waiting_for   = current_job;
          waiting_since = cycle;
        end
      end

      // Acceptance. A job accepted while another has not ended suspends
      // it. Specification, section 3.3: at most one job is suspended, and an
      // urgent job is never suspended.
      if (accept) begin
        accepts++;
        if (current_valid) begin
          suspensions++;
          if (current_urgent) begin
            suspend_failure($sformatf("urgent job %s suspended when job %s was accepted",
                                      job_name(current_job), job_name(job)));
          end
          suspended[current_job]        = 1'b1;
          suspended_urgent[current_job] = current_urgent;
          if ($countones(suspended) > 1) begin
            suspend_failure($sformatf("%0d jobs suspended when job %s was accepted",
                                      $countones(suspended), job_name(job)));
          end
        end

        // Specification, section 3.3: a job that is not urgent is suspended
        // when an urgent job arrives, which is accepted 10 to 17 cycles after
        // it arrived. A job that ended on its own first was not suspended,
        // and the urgent job then keeps the bound of section 4 (at most 17).
        if (waiting && (job == waiting_job)) begin
          arrivals++;
          delay = cycle - waiting_since;
          if (current_valid && (current_job == waiting_for)) begin
            shortest = ((shortest < 0) || (delay < shortest)) ? delay : shortest;
            longest  = (delay > longest) ? delay : longest;
            if ((delay < ACCEPT_FIRST) || (delay > ACCEPT_LAST)) begin
              arrival_failure($sformatf("urgent job %s accepted %0d cycles after it arrived, job %s suspended",
                                        job_name(job), delay, job_name(waiting_for)));
            end
          end else if (delay > ACCEPT_LAST) begin
            arrival_failure($sformatf("urgent job %s accepted %0d cycles after it arrived", job_name(job), delay));
          end
          waiting = 1'b0;
        end

        current_valid  = 1'b1;
        current_job    = job;
        current_urgent = job_urgent;
      end

      if (waiting && ((cycle - waiting_since) >= ACCEPT_LAST)) begin
        arrivals++;
        arrival_failure($sformatf("urgent job %s not accepted %0d cycles after it arrived, job %s %s",
                                  job_name(waiting_job), ACCEPT_LAST, job_name(waiting_for),
                                  (current_valid && (current_job == waiting_for)) ? "still running" : "gone"));
        waiting = 1'b0;
      end

      offer_valid    = offer_now;
      offer_job      = job;
      offer_accepted = accept;
    end
  end

  final begin
    $display("RULE 1 suspend %m checked %0d failed %0d (%0d suspensions)", accepts, suspend_failures, suspensions);
    $display("RULE 1 arrival %m checked %0d failed %0d (%0d offers withdrawn, suspended within %0d to %0d cycles)",
             arrivals, arrival_failures, withdrawn, shortest, longest);
  end

endmodule

// Clock muxes, free-running dividers and divider phase of the block.
module myna_clk_gen (
  input  wire       clk_core,
  input  wire       scan_clk,
  input  wire       scan_mode,
  input  wire       div_sync,
  input  wire       core_arst_n,
  input  wire       clr_phase_error,   // clk_div2 pulse
  output wire       clk_core_g,
  output wire       clk_div2,
  output wire       clk_div4,
  output reg  [1:0] phase,
  output reg        st_phase_error
);

  // CORE CLOCK MUX
  myna_clk_mux u_mux_core (
    .clk_func (clk_core),
    .clk_test (scan_clk),
    .select   (scan_mode),
    .clk_out  (clk_core_g)
  );

  // DIVIDER PHASE
  reg        div_sync_q;
  wire [1:0] phase_next;
  wire       sync_load;
  wire       sync_mismatch;

  // A captured div_sync marks the last core cycle before a common rising
  // edge of both divided clocks, so it agrees with the running count at 3.
  assign sync_load     = div_sync_q & ~core_arst_n;
  assign sync_mismatch = div_sync_q & core_arst_n & (phase != 2'd3);
  assign phase_next    = sync_load ? 2'd0 : phase + 2'd1;

  // The port register and the count have no reset because they must run
  // and load through the core reset.
  always @(posedge clk_core_g) begin
    div_sync_q <= div_sync;
    phase      <= phase_next;
  end

  // The status copy read by clk_div2 changes only at core edges that are not
  // clk_div2 edges, so it is stable for a whole clk_div2 cycle.
  reg phase_error;

  always @(posedge clk_core_g or negedge core_arst_n) begin
    if (!core_arst_n) begin
      phase_error    <= 1'b0;
      st_phase_error <= 1'b0;
    end else begin
      if (sync_mismatch) begin
        phase_error <= 1'b1;
      end else if (clr_phase_error) begin
        phase_error <= 1'b0;
      end

      if (!phase[0]) begin
        st_phase_error <= phase_error;
      end
    end
  end

  // DIVIDER FLOPS
  // Kit flops keep synthesis from merging them with the phase count, which
  // holds the same state. Their outputs drive the divided clock muxes and
  // nothing else. The output is QN, so D is the phase bit itself.
  wire div2_q;
  wire div4_q;

  DFFHQNx1_ASAP7_75t_L u_div2_flop (
    .CLK (clk_core_g),
    .D   (phase_next[0]),
    .QN  (div2_q)
  );

  DFFHQNx1_ASAP7_75t_L u_div4_flop (
    .CLK (clk_core_g),
    .D   (phase_next[1]),
    .QN  (div4_q)
  );

  // DIVIDED CLOCK MUXES
  // In scan mode the divided trees take the core mux output through a delay
  // cell close to the divider flop's clock-to-output delay, so the three
  // trees keep their functional balance.
  wire match_div2;
  wire match_div4;

  HB3xp67_ASAP7_75t_L u_match_div2 (
    .A (clk_core_g),
    .Y (match_div2)
  );

  HB3xp67_ASAP7_75t_L u_match_div4 (
    .A (clk_core_g),
    .Y (match_div4)
  );

  myna_clk_mux u_mux_div2 (
    .clk_func (div2_q),
    .clk_test (match_div2),
    .select   (scan_mode),
    .clk_out  (clk_div2)
  );

  myna_clk_mux u_mux_div4 (
    .clk_func (div4_q),
    .clk_test (match_div4),
    .select   (scan_mode),
    .clk_out  (clk_div4)
  );

endmodule

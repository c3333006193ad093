// ============================================================================
// stream_in.sv : input stream pin registers and skid buffer
// ============================================================================

module stream_in (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        clear,
  input  logic        scan_en,
  input  logic [31:0] in_tdata,
  input  logic        in_tvalid,
  output logic        in_tready,
  input  logic        accept,
  input  logic        flush,
  input  logic        take,
  output logic [31:0] sample,
  output logic        underrun
);

  logic [31:0] pin_data;
  logic        pin_valid;
  logic        ready_seen;
  logic        pin_held;
  logic        pin_sample;
  logic        pop;
  logic        buffer_room;
  logic        move;
  logic        hold;
  logic [31:0] head_data;
  logic [31:0] tail_data;
  logic        head_valid;
  logic        tail_valid;
  logic [1:0]  occupancy;
  logic        pin_clock;
  logic        head_clock;
  logic        tail_clock;

  // ==========================================================================
  // Pin registers
  // ==========================================================================
  // The data register keeps a sample that the full buffer cannot take yet.
  // Ready is low in that cycle, so no new sample is lost.
  clock_gate u_pin_gate (
    .clk         (clk),
    .enable      (in_tvalid & ~hold),
    .test_enable (scan_en),
    .gated_clk   (pin_clock)
  );

  // Not loaded while in_tvalid is low, since pin_data is used only when pin_sample is high
  always_ff @(posedge pin_clock) begin
    pin_data <= in_tdata;
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      pin_valid  <= 1'b0;
      ready_seen <= 1'b0;
      pin_held   <= 1'b0;
    end else begin
      pin_valid  <= in_tvalid;
      ready_seen <= in_tready;
      pin_held   <= hold & ~flush;
    end
  end

  // A sample is in the pin registers when it was transferred in the cycle
  // before or is kept from an earlier cycle
  assign pin_sample  = pin_held | (pin_valid & ready_seen);
  assign pop         = take & head_valid;
  assign buffer_room = ~tail_valid | pop;
  assign move        = pin_sample & buffer_room;
  assign hold        = pin_sample & ~buffer_room;

  // ==========================================================================
  // Ready
  // ==========================================================================
  // Ready is decided before the transfer of the current cycle is seen, so it
  // is raised only while one sample at most is held after this edge. The two
  // buffer entries and the pin registers then take every transfer on its way.
  assign occupancy = 2'(head_valid) + 2'(tail_valid) + 2'(pin_sample) - 2'(pop);

  always_ff @(posedge clk) begin
    if (clear) begin
      in_tready <= 1'b0;
    end else begin
      in_tready <= accept & (occupancy <= 2'd1);
    end
  end

  // ==========================================================================
  // Skid buffer
  // ==========================================================================
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else if (flush) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      head_valid <= (head_valid & ~pop) | tail_valid | move;
      tail_valid <= (tail_valid & ~pop) | (move & head_valid & ~pop) | (move & tail_valid);
    end
  end

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      ((pop & tail_valid) | (move & (pop | ~head_valid))),
    .test_enable (scan_en),
    .gated_clk   (head_clock)
  );

  always_ff @(posedge head_clock) begin
    if (pop & tail_valid) begin
      head_data <= tail_data;
    end else begin
      head_data <= pin_data;
    end
  end

  clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (move & ((head_valid & ~pop) | tail_valid)),
    .test_enable (scan_en),
    .gated_clk   (tail_clock)
  );

  always_ff @(posedge tail_clock) begin
    tail_data <= pin_data;
  end

  // ==========================================================================
  // Write slot
  // ==========================================================================
  assign sample   = head_valid ? head_data : 32'd0;
  assign underrun = take & ~head_valid;

endmodule

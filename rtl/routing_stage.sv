// ============================================================================
// routing_stage.sv : routing buffer, slot maps and sign correction
// ============================================================================

module routing_stage
  import carrier_pkg::*;
(
  input  logic               clk,
  input  logic               reset_n,
  input  logic               clear,
  input  logic               scan_en,

  // Map port of the register file
  input  logic               map_write,
  input  logic [5:0]         map_index,
  input  logic [5:0]         map_write_data,
  output logic [5:0]         map_shadow_data,
  output logic [5:0]         map_active_data,

  // Commit
  input  logic               commit,
  input  logic               boundary,
  input  logic [15:0]        boundary_period,
  input  logic               idle,
  output logic               commit_pending,
  output logic [15:0]        commit_period,
  output logic               map_copy,

  // Writes of frame P - 1
  input  logic               export_enable,
  input  logic               export_zero,
  input  logic [7:0]         export_address,
  input  logic [31:0]        export_data,

  // Reads of frame P - 2
  input  logic               frame_odd,
  input  logic               route_lookup,
  input  logic [5:0]         route_index,
  output logic [31:0]        routed_word,
  output logic [STREAMS-1:0] routed_valid,
  output logic [1:0]         routed_index,
  output logic [1:0]         routed_group
);

  logic [5:0] shadow_map [64];
  logic [5:0] active_map [64];
  logic       copy;
  logic       active_clk;

  // ==========================================================================
  // Maps
  // ==========================================================================
  // Both maps reset to the identity. Entry o is kept XOR o, so the identity
  // resets to zero and no map flop needs a set. The copy takes the shadow as
  // it stands in the boundary cycle, so a write taken in that cycle waits
  // for the next.
  assign copy = commit_pending & (boundary | idle);
  assign map_copy = copy;

  clock_gate u_active_gate (
    .clk         (clk),
    .enable      (copy),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  for (genvar o = 0; o < 64; o++) begin : g_entry
    logic       shadow_clk;
    logic [5:0] shadow_entry;
    logic [5:0] active_entry;

    clock_gate u_shadow_gate (
      .clk         (clk),
      .enable      (map_write & (map_index == 6'(o))),
      .test_enable (scan_en),
      .gated_clk   (shadow_clk)
    );

    always_ff @(posedge shadow_clk or negedge reset_n) begin
      if (!reset_n) begin
        shadow_entry <= 6'd0;
      end else begin
        shadow_entry <= map_write_data ^ map_index;
      end
    end

    always_ff @(posedge active_clk or negedge reset_n) begin
      if (!reset_n) begin
        active_entry <= 6'd0;
      end else begin
        active_entry <= shadow_entry;
      end
    end

    assign shadow_map[o] = shadow_entry;
    assign active_map[o] = active_entry;
  end

  assign map_shadow_data = shadow_map[map_index] ^ map_index;
  assign map_active_data = active_map[map_index] ^ map_index;

  // A commit at a boundary records the period that starts there, and one
  // while stopped records zero.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      commit_pending <= 1'b0;
      commit_period  <= 16'd0;
    end else begin
      if (commit) begin
        commit_pending <= 1'b1;
      end else if (copy) begin
        commit_pending <= 1'b0;
      end
      if (copy) begin
        commit_period <= idle ? 16'd0 : boundary_period;
      end
    end
  end

  // ==========================================================================
  // Routing buffer
  // ==========================================================================
  // Lookup c reads output slot o = 16 s' + n1 + 4 j for c = 16 n1 + 4 j + s',
  // so each output stream gets the inputs of its first-stage group n1 one
  // every four cycles.
  logic [5:0]  lookup_slot;
  logic [5:0]  lookup_source;
  logic        lookup_valid  [MEMORY_LATENCY+1];
  logic        lookup_negate [MEMORY_LATENCY+1];
  logic [5:0]  lookup_index  [MEMORY_LATENCY+1];
  logic        read_enable;
  logic [7:0]  read_address;
  logic [31:0] read_data;
  logic [31:0] write_data;

  assign lookup_slot   = {route_index[1:0], route_index[3:2], route_index[5:4]};
  assign lookup_source = active_map[lookup_slot] ^ lookup_slot;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      read_enable  <= 1'b0;
      read_address <= 8'd0;
    end else if (clear) begin
      read_enable  <= 1'b0;
    end else begin
      read_enable  <= route_lookup;
      read_address <= {1'b0, frame_odd, lookup_source};
    end
  end

  // An odd frame negates a slot that changes channel parity, which is where
  // the low bits of the two slots differ
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      for (int i = 0; i <= MEMORY_LATENCY; i++) begin
        lookup_valid[i]  <= 1'b0;
        lookup_negate[i] <= 1'b0;
        lookup_index[i]  <= 6'd0;
      end
    end else begin
      lookup_valid[0]  <= route_lookup & ~clear;
      lookup_negate[0] <= frame_odd & (lookup_source[0] ^ lookup_slot[0]);
      lookup_index[0]  <= route_index;
      for (int i = 1; i <= MEMORY_LATENCY; i++) begin
        lookup_valid[i]  <= lookup_valid[i-1];
        lookup_negate[i] <= lookup_negate[i-1];
        lookup_index[i]  <= lookup_index[i-1];
      end
    end
  end

  assign write_data = export_zero ? 32'd0 : export_data;

  sram_2p_256x32 u_routing_buffer (
    .clk           (clk),
    .clear         (clear),
    .scan_en       (scan_en),
    .write_enable  (export_enable),
    .write_address (export_address),
    .write_data    (write_data),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  // ==========================================================================
  // Sign correction
  // ==========================================================================
  logic signed [15:0] read_re;
  logic signed [15:0] read_im;
  logic [5:0]         slot_index;

  assign read_re    = read_data[15:0];
  assign read_im    = read_data[31:16];
  assign slot_index = lookup_index[MEMORY_LATENCY];

  always_ff @(posedge clk) begin
    if (lookup_negate[MEMORY_LATENCY]) begin
      routed_word <= {negate_saturated(read_im), negate_saturated(read_re)};
    end else begin
      routed_word <= read_data;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      routed_valid <= '0;
      routed_index <= 2'd0;
      routed_group <= 2'd0;
    end else begin
      routed_valid <= {STREAMS{lookup_valid[MEMORY_LATENCY]}} & (STREAMS'(1) << slot_index[1:0]);
      routed_index <= slot_index[3:2];
      routed_group <= slot_index[5:4];
    end
  end

  // neg() of the routing rule: -32768 becomes 32767
  function automatic logic [15:0] negate_saturated(input logic signed [15:0] value);
    if (value == -16'sd32768) begin
      negate_saturated = 16'sd32767;
    end else begin
      negate_saturated = -value;
    end
  endfunction

endmodule

// ============================================================================
// stream_out.sv : paced output FIFO and output register
// ============================================================================

module stream_out (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        clear,
  input  logic        scan_en,
  input  logic        flush,
  input  logic        slot,
  input  logic        push,
  input  logic [31:0] push_data,
  output logic        overrun,
  output logic [31:0] out_tdata,
  output logic        out_tvalid,
  input  logic        out_tready
);

  localparam int DEPTH        = 8;
  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [POINTER_BITS:0]   write_pointer;
  logic [POINTER_BITS:0]   read_pointer;
  logic                    empty;
  logic                    full;
  logic                    store;
  logic [31:0]             word [DEPTH];
  logic [DEPTH-1:0]        word_clock;
  logic [POINTER_BITS:0]   credits;
  logic                    credit_add;
  logic [POINTER_BITS:0]   credits_ready;
  logic [POINTER_BITS:0]   credits_held;
  logic                    load_enable;
  logic                    load_ready;
  logic                    load_held;
  logic                    load;
  logic [POINTER_BITS:0]   read_pointer_step;
  logic                    read_word_store;
  logic                    read_word_changed;
  logic                    output_clock;

  // ==========================================================================
  // FIFO
  // ==========================================================================
  assign empty   = write_pointer == read_pointer;
  assign full    = write_pointer == {~read_pointer[POINTER_BITS], read_pointer[POINTER_BITS-1:0]};
  assign store   = push & ~full;
  assign overrun = push & full;

  // The load comes late from out_tready, so the step is formed ahead
  assign read_pointer_step = read_pointer + 1'b1;
  // One clock gate per word
  for (genvar i = 0; i < DEPTH; i++) begin : g_word
    clock_gate u_word_gate (
      .clk         (clk),
      .enable      (store & (write_pointer[POINTER_BITS-1:0] == POINTER_BITS'(i))),
      .test_enable (scan_en),
      .gated_clk   (word_clock[i])
    );

    logic [31:0] stored;

    always_ff @(posedge word_clock[i]) begin
      stored <= push_data;
    end

    assign word[i] = stored;
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
    end else if (flush) begin
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      write_pointer <= write_pointer + (POINTER_BITS+1)'(store);
      if (load) begin
        read_pointer <= read_pointer_step;
      end
    end
  end

  // ==========================================================================
  // Credits
  // ==========================================================================
  // A sample takes its credit when it enters the output register, so a
  // presented sample has always been paid for. The cap of DEPTH counts that
  // sample as well.
  assign credit_add = slot & (~empty | out_tvalid)
                    & ((credits + (POINTER_BITS+1)'(out_tvalid)) < (POINTER_BITS+1)'(DEPTH));

  // Both counts are formed ahead of out_tready, which arrives late from the
  // port and only selects between them.
  assign credits_ready = credits + (POINTER_BITS+1)'(credit_add) - (POINTER_BITS+1)'(load_ready);
  assign credits_held  = credits + (POINTER_BITS+1)'(credit_add) - (POINTER_BITS+1)'(load_held);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      credits <= '0;
    end else if (flush) begin
      credits <= '0;
    end else if (out_tready) begin
      credits <= credits_ready;
    end else begin
      credits <= credits_held;
    end
  end

  // ==========================================================================
  // Output register
  // ==========================================================================
  // out_tready reaches the load enable without a register so that a sample
  // taken in one cycle is replaced in the next and never shown twice. The
  // load is formed for either level of out_tready.
  assign load_enable = ~out_tvalid | out_tready;
  assign load_ready  = ~empty & (credits != '0) & ~flush;
  assign load_held   = ~out_tvalid & load_ready;
  assign load        = out_tready ? load_ready : load_held;

  // out_tdata follows the word at the read pointer whenever load_enable is
  // high, as in B0, but loads only after that word or the pointer has
  // changed. The flag is set by a store into the word at the pointer, a
  // pointer step, a flush or a reset, and cleared when out_tdata loads.
  assign read_word_store = store & (write_pointer[POINTER_BITS-1:0] == read_pointer[POINTER_BITS-1:0]);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      read_word_changed <= 1'b1;
    end else begin
      read_word_changed <= read_word_store | load | flush | (read_word_changed & ~load_enable);
    end
  end

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (load_enable & read_word_changed),
    .test_enable (scan_en),
    .gated_clk   (output_clock)
  );

  always_ff @(posedge output_clock) begin
    out_tdata <= word[read_pointer[POINTER_BITS-1:0]];
  end

  // A flush keeps a sample that is already presented, because AXI4-Stream
  // does not allow it to be withdrawn.
  always_ff @(posedge clk) begin
    if (clear) begin
      out_tvalid <= 1'b0;
    end else begin
      out_tvalid <= out_tready ? load_ready : (load_held | out_tvalid);
    end
  end

endmodule

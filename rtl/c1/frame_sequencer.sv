// ============================================================================
// frame_sequencer.sv : period schedule, clear pass, start and stop
// ============================================================================

module frame_sequencer
  import carrier_pkg::PERIOD_CYCLES, carrier_pkg::SLOT_CYCLES, carrier_pkg::CLEAR_CYCLES;
  import carrier_pkg::MEMORY_LATENCY, carrier_pkg::LANE_LATENCY;
  import carrier_pkg::KIND_ANALYSIS_FILTER, carrier_pkg::KIND_SYNTHESIS_FILTER;
  import carrier_pkg::KIND_ANALYSIS_TWIDDLE, carrier_pkg::KIND_SYNTHESIS_TWIDDLE;
  import carrier_pkg::product_word, carrier_pkg::product_exponent;
#(
  parameter int LANES = carrier_pkg::LANES
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        clear,

  // Commands and state
  input  logic        start,
  input  logic        stop,
  output logic        running,
  output logic        clearing,
  output logic        stop_pending,
  output logic        idle,
  output logic [15:0] period,
  output logic        boundary,
  output logic [15:0] boundary_period,

  // Streams
  output logic        accept,
  output logic        flush,
  output logic        take,
  output logic        slot,
  output logic        push,

  // Delay lines
  output logic        analysis_line_enable,
  output logic        analysis_line_write,
  output logic        analysis_line_zero,
  output logic [7:0]  analysis_line_address,
  output logic        synthesis_line_enable,
  output logic        synthesis_line_write,
  output logic        synthesis_line_zero,
  output logic [7:0]  synthesis_line_address,

  // Coefficient memory, shared with the register file while stopped
  input  logic        coefficient_request,
  input  logic        coefficient_write,
  input  logic [7:0]  coefficient_address,
  output logic        coefficient_done,
  output logic        coefficient_memory_enable,
  output logic        coefficient_memory_write,
  output logic [7:0]  coefficient_memory_address,

  // Routing buffer
  output logic        frame_odd,
  output logic        route_lookup,
  output logic [5:0]  route_index,
  output logic        export_enable,
  output logic        export_zero,
  output logic [7:0]  export_address,
  output logic [1:0]  export_stream,

  // Analysis transform
  output logic [3:0]  analysis_read_word,
  output logic        analysis_input_valid,
  output logic [1:0]  analysis_input_index,
  output logic [1:0]  analysis_input_group,
  output logic        analysis_input_final,
  output logic        analysis_result_write,
  output logic [3:0]  analysis_result_word,

  // Synthesis transform, second stage and twiddles
  output logic [3:0]  synthesis_read_word,
  output logic        synthesis_input_valid,
  output logic [1:0]  synthesis_input_index,
  output logic [1:0]  synthesis_input_group,
  output logic        synthesis_result_write,
  output logic [3:0]  synthesis_result_word,

  // Lanes
  output logic [1:0]  operand_kind_next,
  output logic        operand_swap,
  output logic        operand_pass,
  output logic        broadcast_twiddle,
  output logic [3:0]  twiddle_exponent,
  output logic        twiddle_imaginary,
  output logic        twiddle_inverse,
  output logic        lane_valid,
  output logic        lane_first,
  output logic        lane_last,
  output logic        lane_subtract,
  output logic        lane_high_gain,
  output logic        lane_pass
);

  // ==========================================================================
  // Schedule
  // ==========================================================================
  // Cycle numbers are those in which a request is presented. A product
  // issued in cycle T has its memory requests in T, its operands selected in
  // T+3, enters the lanes in T+4, and its sum returns in T+8. At four lanes
  // every sum runs twice, I pass then Q pass, and the schedule doubles.
  localparam int PASSES         = 8 / LANES;
  localparam int PASS_BITS      = PASSES - 1;
  localparam int PERIOD         = PERIOD_CYCLES * PASSES;
  localparam int SLOT           = SLOT_CYCLES * PASSES;
  localparam int TAPS           = 128 * PASSES;
  localparam int TWIDDLE_CYCLES = 16 * PASSES;
  localparam int CYCLE_BITS     = $clog2(PERIOD);
  localparam int SLOT_BITS      = $clog2(SLOT);
  localparam int TAP_BITS       = 7 + PASS_BITS;
  localparam int TWIDDLE_BITS   = 4 + PASS_BITS;

  localparam int READ_STAGE     = MEMORY_LATENCY - 1;
  localparam int OPERAND_STAGE  = MEMORY_LATENCY;
  localparam int LANE_STAGE     = MEMORY_LATENCY + 1;
  localparam int RESULT_STAGE   = LANE_STAGE + LANE_LATENCY;

  // Synthesis twiddles after analysis branch 7, over the second write slot
  localparam int SYNTHESIS_TWIDDLE_START = TAPS / 2 + 1;
  localparam int SYNTHESIS_TWIDDLE_END   = SYNTHESIS_TWIDDLE_START + TWIDDLE_CYCLES;

  // Analysis taps, with the first and third write slots idle
  localparam int ANALYSIS_END = TAPS + TWIDDLE_CYCLES + 2;

  // Analysis twiddles once the first stage of group 3 has drained, so that
  // no twiddle result meets a drain on the register's write port
  localparam int ANALYSIS_TWIDDLE_START = ANALYSIS_END + 6 - 2 * PASSES;
  localparam int ANALYSIS_TWIDDLE_END   = ANALYSIS_TWIDDLE_START + TWIDDLE_CYCLES;

  localparam int SYNTHESIS_START = ANALYSIS_TWIDDLE_END;
  localparam int SYNTHESIS_END   = SYNTHESIS_START + TAPS;

  // Second stages, once the twiddle reads have left the read port
  localparam int SYNTHESIS_STAGE_START = SYNTHESIS_TWIDDLE_END + 2;
  localparam int SYNTHESIS_STORE_START = SYNTHESIS_STAGE_START + 15;
  localparam int ANALYSIS_STAGE_START  = ANALYSIS_TWIDDLE_END + 2;
  localparam int EXPORT_START          = ANALYSIS_STAGE_START + 67;
  localparam int STAGE_CYCLES          = 64;
  localparam int ROUTE_SLOTS           = 64;

  // ==========================================================================
  // State
  // ==========================================================================
  logic [CYCLE_BITS-1:0] cycle;
  logic [SLOT_BITS-1:0]  slot_count;
  logic [2:0]            sample_count;
  logic                  warm;

  logic                  end_of_period;
  logic                  end_of_clear;
  logic                  period_begins;
  logic                  halt;
  logic                  start_clear;

  logic [CYCLE_BITS-1:0] cycle_next;
  logic [SLOT_BITS-1:0]  slot_count_next;
  logic [2:0]            sample_count_next;
  logic                  running_next;
  logic                  clearing_next;
  logic                  stop_pending_next;
  logic [15:0]           period_next;
  logic                  warm_next;
  logic                  period_begins_next;

  assign end_of_period = running & (cycle == CYCLE_BITS'(PERIOD - 1));
  assign end_of_clear  = clearing & (cycle == CYCLE_BITS'(CLEAR_CYCLES - 1));
  assign period_begins = (end_of_period | end_of_clear) & ~stop_pending;
  assign halt          = (end_of_period | end_of_clear) & stop_pending;
  assign start_clear   = start & ~running & ~clearing;

  always_comb begin
    if (start_clear | period_begins | (cycle == CYCLE_BITS'(PERIOD - 1))) begin
      cycle_next = '0;
    end else begin
      cycle_next = cycle + 1'b1;
    end
  end

  always_comb begin
    if ((cycle_next == '0) | (slot_count == SLOT_BITS'(SLOT - 1))) begin
      slot_count_next = '0;
    end else begin
      slot_count_next = slot_count + 1'b1;
    end
  end

  always_comb begin
    if (cycle_next == '0) begin
      sample_count_next = 3'd0;
    end else if (slot_count == SLOT_BITS'(SLOT - 1)) begin
      sample_count_next = sample_count + 3'd1;
    end else begin
      sample_count_next = sample_count;
    end
  end

  assign running_next  = period_begins | (running & ~end_of_period);
  assign clearing_next = start_clear | (clearing & ~end_of_clear);

  always_comb begin
    if (halt | start_clear) begin
      stop_pending_next = 1'b0;
    end else if (stop & (running | clearing)) begin
      stop_pending_next = 1'b1;
    end else begin
      stop_pending_next = stop_pending;
    end
  end

  always_comb begin
    if (start_clear) begin
      period_next = 16'd0;
    end else if (period_begins & running) begin
      period_next = period + 16'd1;
    end else begin
      period_next = period;
    end
  end

  // Outputs of frame P - 2 exist from period 2 on
  always_comb begin
    if (start_clear) begin
      warm_next = 1'b0;
    end else if (period_begins & running & (period == 16'd1)) begin
      warm_next = 1'b1;
    end else begin
      warm_next = warm;
    end
  end

  assign period_begins_next = ((running & (cycle == CYCLE_BITS'(PERIOD - 2)))
                            | (clearing & (cycle == CYCLE_BITS'(CLEAR_CYCLES - 2))))
                            & ~stop_pending_next;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      cycle        <= '0;
      slot_count   <= '0;
      sample_count <= 3'd0;
      running      <= 1'b0;
      clearing     <= 1'b0;
      stop_pending <= 1'b0;
      period       <= 16'd0;
      warm         <= 1'b0;
      boundary     <= 1'b0;
      accept       <= 1'b0;
      flush        <= 1'b0;
    end else if (clear) begin
      running      <= 1'b0;
      clearing     <= 1'b0;
      stop_pending <= 1'b0;
      boundary     <= 1'b0;
      accept       <= 1'b0;
      flush        <= 1'b0;
    end else begin
      cycle        <= cycle_next;
      slot_count   <= slot_count_next;
      sample_count <= sample_count_next;
      running      <= running_next;
      clearing     <= clearing_next;
      stop_pending <= stop_pending_next;
      period       <= period_next;
      warm         <= warm_next;
      boundary     <= period_begins_next;
      accept       <= (running_next & ~(running & (cycle == CYCLE_BITS'(PERIOD - 2)) & stop_pending_next))
                    | period_begins_next;
      flush        <= start_clear;
    end
  end

  assign idle            = ~running & ~clearing;
  assign frame_odd       = period[0];
  assign boundary_period = clearing ? 16'd0 : period + 16'd1;

  // ==========================================================================
  // Issue decode
  // ==========================================================================
  // Requests are decoded for the next cycle and registered, so each leaves a
  // flop in the cycle that the schedule gives it. The decode compares the
  // present cycle with the schedule's cycle numbers less one, and takes the
  // next cycle as 0 at the end of a period or clear pass. Start and stop
  // then reach only the final enables.
  logic                    schedule_wrap;
  logic [4:0]              schedule_period;

  assign schedule_wrap   = clearing | (cycle == CYCLE_BITS'(PERIOD - 1));
  assign schedule_period = (running & (cycle == CYCLE_BITS'(PERIOD - 1))) ? period[4:0] + 5'd1 : period[4:0];

  // The next cycle lies in [first, last)
  function automatic logic next_in_window(input logic [CYCLE_BITS-1:0] now, input logic wrap, input int first, input int last);
    if (wrap) begin
      next_in_window = first == 0;
    end else begin
      next_in_window = ((first == 0) || (now >= CYCLE_BITS'(first - 1))) && (now < CYCLE_BITS'(last - 1));
    end
  endfunction

  // The next cycle counted from first
  function automatic logic [CYCLE_BITS-1:0] offset(input logic [CYCLE_BITS-1:0] now, input int first);
    offset = now - CYCLE_BITS'(first - 1);
  endfunction

  logic                    issue_run;
  logic                    write_slot;
  logic                    in_analysis_filter;
  logic                    in_synthesis_twiddle;
  logic                    in_analysis_twiddle;
  logic                    in_synthesis_filter;
  logic [TAP_BITS-1:0]     analysis_tap;
  logic [TAP_BITS-1:0]     tap_now;
  logic [TWIDDLE_BITS-1:0] twiddle_step;
  logic [TAP_BITS-1:0]     synthesis_tap;

  logic [2:0]              filter_tap;
  logic [3:0]              branch;
  logic [3:0]              phase;
  logic                    filter_pass;
  logic                    twiddle_half;
  logic                    twiddle_pass;
  logic [2:0]              twiddle_product;
  logic [3:0]              synthesis_age;
  logic [2:0]              synthesis_sample;
  logic                    synthesis_pass;
  logic [3:0]              frame_nibble;

  assign issue_run = running_next;

  assign write_slot           = ~schedule_wrap & (slot_count == SLOT_BITS'(SLOT - 2));
  assign in_synthesis_twiddle = next_in_window(cycle, schedule_wrap, SYNTHESIS_TWIDDLE_START, SYNTHESIS_TWIDDLE_END);
  assign in_analysis_twiddle  = next_in_window(cycle, schedule_wrap, ANALYSIS_TWIDDLE_START, ANALYSIS_TWIDDLE_END);
  assign in_synthesis_filter  = next_in_window(cycle, schedule_wrap, SYNTHESIS_START, SYNTHESIS_END);
  assign in_analysis_filter   = next_in_window(cycle, schedule_wrap, 0, ANALYSIS_END) & ~in_synthesis_twiddle & ~write_slot;

  // Analysis taps are counted, because the write slots and the synthesis
  // twiddles cut gaps into them
  assign tap_now = schedule_wrap ? '0 : analysis_tap;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      analysis_tap <= '0;
    end else if (issue_run & in_analysis_filter) begin
      analysis_tap <= tap_now + 1'b1;
    end else begin
      analysis_tap <= tap_now;
    end
  end

  always_comb begin
    if (in_synthesis_twiddle) begin
      twiddle_step = TWIDDLE_BITS'(offset(cycle, SYNTHESIS_TWIDDLE_START));
    end else begin
      twiddle_step = TWIDDLE_BITS'(offset(cycle, ANALYSIS_TWIDDLE_START));
    end
  end

  assign synthesis_tap = TAP_BITS'(offset(cycle, SYNTHESIS_START));

  // Analysis tap {branch, pass, t}; branch b holds phase p = 4 (b mod 4) + b / 4
  assign filter_tap  = tap_now[2:0];
  assign filter_pass = (PASS_BITS > 0) ? tap_now[3] : 1'b0;
  assign branch      = tap_now[TAP_BITS-1 -: 4];
  assign phase       = {branch[1:0], branch[3:2]};

  // Twiddle step {product, pass, half}
  assign twiddle_half    = twiddle_step[0];
  assign twiddle_pass    = (PASS_BITS > 0) ? twiddle_step[1] : 1'b0;
  assign twiddle_product = twiddle_step[TWIDDLE_BITS-1 -: 3];

  // Synthesis tap {r, pass, i}
  assign synthesis_age    = synthesis_tap[3:0];
  assign synthesis_pass   = (PASS_BITS > 0) ? synthesis_tap[4] : 1'b0;
  assign synthesis_sample = synthesis_tap[TAP_BITS-1 -: 3];

  // (P - 2) mod 16, the synthesis line page of the frame being synthesized
  assign frame_nibble = schedule_period[3:0] - 4'd2;

  // ==========================================================================
  // Lane pipeline
  // ==========================================================================
  // first and swap are needed until the lanes take the product, the rest
  // until its sum returns.
  logic       stage_valid [RESULT_STAGE+1];
  logic [1:0] stage_kind  [RESULT_STAGE+1];
  logic       stage_last  [RESULT_STAGE+1];
  logic       stage_pass  [RESULT_STAGE+1];
  logic [3:0] stage_tag   [RESULT_STAGE+1];
  logic       stage_first [LANE_STAGE+1];
  logic       stage_swap  [LANE_STAGE+1];

  logic       issue_valid;
  logic [1:0] issue_kind;
  logic       issue_first;
  logic       issue_last;
  logic       issue_pass;
  logic       issue_swap;
  logic [3:0] issue_tag;

  always_comb begin
    issue_valid = issue_run & (in_analysis_filter | in_synthesis_twiddle | in_analysis_twiddle | in_synthesis_filter);
    issue_kind  = KIND_ANALYSIS_FILTER;
    issue_first = filter_tap == 3'd0;
    issue_last  = filter_tap == 3'd7;
    issue_pass  = filter_pass;
    issue_swap  = 1'b0;
    issue_tag   = branch;

    if (in_synthesis_twiddle | in_analysis_twiddle) begin
      issue_kind  = in_synthesis_twiddle ? KIND_SYNTHESIS_TWIDDLE : KIND_ANALYSIS_TWIDDLE;
      issue_first = ~twiddle_half;
      issue_last  = twiddle_half;
      issue_pass  = twiddle_pass;
      issue_swap  = twiddle_half;
      issue_tag   = {1'b0, twiddle_product};
    end else if (in_synthesis_filter) begin
      issue_kind  = KIND_SYNTHESIS_FILTER;
      issue_first = synthesis_age == 4'd0;
      issue_last  = synthesis_age == 4'd15;
      issue_pass  = synthesis_pass;
      issue_tag   = 4'd0;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      for (int i = 0; i <= RESULT_STAGE; i++) begin
        stage_valid[i] <= 1'b0;
        stage_kind[i]  <= 2'd0;
        stage_last[i]  <= 1'b0;
        stage_pass[i]  <= 1'b0;
        stage_tag[i]   <= 4'd0;
      end
      for (int i = 0; i <= LANE_STAGE; i++) begin
        stage_first[i] <= 1'b0;
        stage_swap[i]  <= 1'b0;
      end
    end else begin
      stage_valid[0] <= issue_valid & ~clear;
      stage_kind[0]  <= issue_kind;
      stage_last[0]  <= issue_last;
      stage_pass[0]  <= issue_pass;
      stage_tag[0]   <= issue_tag;
      stage_first[0] <= issue_first;
      stage_swap[0]  <= issue_swap;
      for (int i = 1; i <= RESULT_STAGE; i++) begin
        stage_valid[i] <= stage_valid[i-1];
        stage_kind[i]  <= stage_kind[i-1];
        stage_last[i]  <= stage_last[i-1];
        stage_pass[i]  <= stage_pass[i-1];
        stage_tag[i]   <= stage_tag[i-1];
      end
      for (int i = 1; i <= LANE_STAGE; i++) begin
        stage_first[i] <= stage_first[i-1];
        stage_swap[i]  <= stage_swap[i-1];
      end
    end
  end

  // Operand select and broadcast
  // Each slice of the multiply array keeps its own copy of the operand-stage
  // kind, loaded from this next state, so the select leaves the sequencer as
  // one register-to-register wire.
  assign operand_kind_next = stage_kind[OPERAND_STAGE-1];
  assign operand_swap      = stage_swap[OPERAND_STAGE];
  assign operand_pass      = stage_pass[OPERAND_STAGE];
  assign broadcast_twiddle = stage_kind[OPERAND_STAGE][1];
  assign twiddle_exponent  = product_exponent(stage_tag[OPERAND_STAGE][2:0]);
  assign twiddle_imaginary = stage_swap[OPERAND_STAGE];
  assign twiddle_inverse   = stage_kind[OPERAND_STAGE][0];

  // Lane controls; the I component subtracts a.im w.im in the second half
  assign lane_valid     = stage_valid[LANE_STAGE];
  assign lane_first     = stage_first[LANE_STAGE];
  assign lane_last      = stage_last[LANE_STAGE];
  assign lane_subtract  = stage_kind[LANE_STAGE][1] & stage_swap[LANE_STAGE];
  assign lane_high_gain = stage_kind[LANE_STAGE] == KIND_SYNTHESIS_FILTER;
  assign lane_pass      = stage_pass[LANE_STAGE];

  // Results
  logic result_ready;
  logic result_analysis;
  logic result_analysis_twiddle;
  logic result_synthesis_twiddle;
  logic result_synthesis;

  assign result_ready             = stage_valid[RESULT_STAGE] & stage_last[RESULT_STAGE]
                                  & (stage_pass[RESULT_STAGE] == 1'(PASSES - 1));
  assign result_analysis          = result_ready & (stage_kind[RESULT_STAGE] == KIND_ANALYSIS_FILTER);
  assign result_analysis_twiddle  = result_ready & (stage_kind[RESULT_STAGE] == KIND_ANALYSIS_TWIDDLE);
  assign result_synthesis_twiddle = result_ready & (stage_kind[RESULT_STAGE] == KIND_SYNTHESIS_TWIDDLE);
  assign result_synthesis         = result_ready & (stage_kind[RESULT_STAGE] == KIND_SYNTHESIS_FILTER);

  assign push = result_synthesis & warm;

  assign analysis_result_write  = result_analysis_twiddle;
  assign analysis_result_word   = product_word(stage_tag[RESULT_STAGE][2:0]);
  assign synthesis_result_write = result_synthesis_twiddle;
  assign synthesis_result_word  = product_word(stage_tag[RESULT_STAGE][2:0]);

  // ==========================================================================
  // Second stages and export
  // ==========================================================================
  // A second stage reads one word every four cycles and feeds it to the
  // butterfly one cycle later. Group g drains 15 to 18 cycles after its
  // first read.
  logic [5:0] analysis_stage_step;
  logic [5:0] synthesis_stage_step;
  logic [5:0] synthesis_store_step;
  logic [5:0] export_step;
  logic       analysis_stage_read;
  logic       synthesis_stage_read;
  logic       synthesis_store;
  logic       export_read;

  assign analysis_stage_step  = 6'(offset(cycle, ANALYSIS_STAGE_START));
  assign synthesis_stage_step = 6'(offset(cycle, SYNTHESIS_STAGE_START));
  assign synthesis_store_step = 6'(offset(cycle, SYNTHESIS_STORE_START));
  assign export_step          = 6'(offset(cycle, EXPORT_START));

  assign analysis_stage_read  = issue_run
                              & next_in_window(cycle, schedule_wrap, ANALYSIS_STAGE_START, ANALYSIS_STAGE_START + STAGE_CYCLES)
                              & (analysis_stage_step[1:0] == 2'd0);
  assign synthesis_stage_read = issue_run
                              & next_in_window(cycle, schedule_wrap, SYNTHESIS_STAGE_START, SYNTHESIS_STAGE_START + STAGE_CYCLES)
                              & (synthesis_stage_step[1:0] == 2'd0);
  assign synthesis_store      = issue_run
                              & next_in_window(cycle, schedule_wrap, SYNTHESIS_STORE_START, SYNTHESIS_STORE_START + STAGE_CYCLES)
                              & (synthesis_store_step[3:2] == 2'd0);
  assign export_read          = issue_run & next_in_window(cycle, schedule_wrap, EXPORT_START, EXPORT_START + 64);

  logic [3:0] analysis_window_word;
  logic [3:0] synthesis_window_word;
  logic       analysis_stage_fetch;
  logic       synthesis_stage_fetch;
  logic       analysis_stage_input;
  logic [1:0] analysis_stage_index;
  logic [1:0] analysis_stage_group;
  logic       export_read_valid;
  logic [1:0] export_read_stream;
  logic [3:0] export_read_word;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      analysis_window_word  <= 4'd0;
      synthesis_window_word <= 4'd0;
      analysis_stage_fetch  <= 1'b0;
      synthesis_stage_fetch <= 1'b0;
      analysis_stage_input  <= 1'b0;
      analysis_stage_index  <= 2'd0;
      analysis_stage_group  <= 2'd0;
      synthesis_input_valid <= 1'b0;
      synthesis_input_index <= 2'd0;
      synthesis_input_group <= 2'd0;
      export_read_valid     <= 1'b0;
      export_read_stream    <= 2'd0;
      export_read_word      <= 4'd0;
      export_enable         <= 1'b0;
      export_zero           <= 1'b0;
      export_address        <= 8'd0;
      export_stream         <= 2'd0;
    end else begin
      // Read port words: second-stage group {k1, n1}, or the export word
      if (analysis_stage_read) begin
        analysis_window_word <= analysis_stage_step[5:2];
      end else begin
        analysis_window_word <= export_step[3:0];
      end
      synthesis_window_word <= synthesis_stage_step[5:2];

      // Butterfly inputs one cycle after their reads
      analysis_stage_fetch  <= analysis_stage_read & ~clear;
      synthesis_stage_fetch <= synthesis_stage_read & ~clear;
      analysis_stage_input  <= analysis_stage_fetch & ~clear;
      analysis_stage_index  <= analysis_window_word[1:0];
      analysis_stage_group  <= analysis_window_word[3:2];
      synthesis_input_valid <= synthesis_stage_fetch & ~clear;
      synthesis_input_index <= synthesis_window_word[1:0];
      synthesis_input_group <= synthesis_window_word[3:2];

      // Word 4 k1 + k2 of stream s holds X[k1 + 4 k2], slot 16 s + k1 + 4 k2
      // of page (P - 1) mod 2, written one cycle after its read. The clear
      // pass writes zero to every word.
      export_read_valid  <= export_read & ~clear;
      export_read_stream <= export_step[5:4];
      export_read_word   <= export_step[3:0];
      export_enable      <= ~clear & (export_read_valid | clearing_next);
      export_zero        <= clearing_next;
      if (clearing_next) begin
        export_address <= cycle_next[7:0];
      end else begin
        export_address <= {1'b0, ~period[0], export_read_stream, export_read_word[1:0], export_read_word[3:2]};
      end
      export_stream <= export_read_stream;
    end
  end

  assign analysis_read_word  = (stage_valid[READ_STAGE] & (stage_kind[READ_STAGE] == KIND_ANALYSIS_TWIDDLE))
                             ? product_word(stage_tag[READ_STAGE][2:0]) : analysis_window_word;
  assign synthesis_read_word = (stage_valid[READ_STAGE] & (stage_kind[READ_STAGE] == KIND_SYNTHESIS_TWIDDLE))
                             ? product_word(stage_tag[READ_STAGE][2:0]) : synthesis_window_word;

  assign analysis_input_valid = result_analysis | analysis_stage_input;
  assign analysis_input_index = analysis_stage_input ? analysis_stage_index : stage_tag[RESULT_STAGE][1:0];
  assign analysis_input_group = analysis_stage_input ? analysis_stage_group : stage_tag[RESULT_STAGE][3:2];
  assign analysis_input_final = analysis_stage_input;

  // ==========================================================================
  // Memory requests
  // ==========================================================================
  logic       sequencer_coefficient_enable;
  logic [7:0] sequencer_coefficient_address;
  logic [2:0] coefficient_pipe;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      take                          <= 1'b0;
      slot                          <= 1'b0;
      analysis_line_enable          <= 1'b0;
      analysis_line_write           <= 1'b0;
      analysis_line_zero            <= 1'b0;
      analysis_line_address         <= 8'd0;
      synthesis_line_enable         <= 1'b0;
      synthesis_line_write          <= 1'b0;
      synthesis_line_zero           <= 1'b0;
      synthesis_line_address        <= 8'd0;
      sequencer_coefficient_enable  <= 1'b0;
      sequencer_coefficient_address <= 8'd0;
      route_lookup                  <= 1'b0;
      route_index                   <= 6'd0;
    end else if (clear) begin
      take                          <= 1'b0;
      slot                          <= 1'b0;
      analysis_line_enable          <= 1'b0;
      synthesis_line_enable         <= 1'b0;
      sequencer_coefficient_enable  <= 1'b0;
      route_lookup                  <= 1'b0;
    end else begin
      // Input write slots at cycles 39, 79 and so on
      take <= issue_run & write_slot;
      slot <= ~clearing_next & (slot_count_next == '0);

      // Analysis lines: sample n of stream s at n mod 256, taps of frame
      // P - 1 at (8 P - 128 + p + 16 t) mod 256
      analysis_line_enable <= clearing_next | (issue_run & (write_slot | in_analysis_filter));
      analysis_line_write  <= clearing_next | (issue_run & write_slot);
      analysis_line_zero   <= clearing_next;
      if (clearing_next) begin
        analysis_line_address <= cycle_next[7:0];
      end else if (write_slot) begin
        analysis_line_address <= {schedule_period[4:0], sample_count};
      end else begin
        analysis_line_address <= {schedule_period[4:0], 3'd0} + 8'd128 + {1'b0, filter_tap, phase};
      end

      // Synthesis lines: v_k[p] at 16 (k mod 16) + p, with k = P - 2 stored
      // and the taps of output r reading v_(P-2-i)[(r + 8 i) mod 16]
      synthesis_line_enable <= clearing_next | (issue_run & (synthesis_store | in_synthesis_filter));
      synthesis_line_write  <= clearing_next | (issue_run & synthesis_store);
      synthesis_line_zero   <= clearing_next;
      if (clearing_next) begin
        synthesis_line_address <= cycle_next[7:0];
      end else if (synthesis_store) begin
        synthesis_line_address <= {frame_nibble, synthesis_store_step[1:0], synthesis_store_step[5:4]};
      end else begin
        synthesis_line_address <= {frame_nibble - synthesis_age, synthesis_age[0], synthesis_sample};
      end

      // Coefficients: h[p + 16 t] at p + 16 t, g[r + 8 i] at 128 + r + 8 i
      sequencer_coefficient_enable <= issue_run & (in_analysis_filter | in_synthesis_filter);
      if (in_synthesis_filter) begin
        sequencer_coefficient_address <= {1'b1, synthesis_age, synthesis_sample};
      end else begin
        sequencer_coefficient_address <= {1'b0, filter_tap, phase};
      end

      // Routed slot lookups, cycles 0 to 63
      route_lookup <= issue_run & next_in_window(cycle, schedule_wrap, 0, ROUTE_SLOTS);
      route_index  <= schedule_wrap ? 6'd0 : 6'(cycle + 1'b1);
    end
  end

  // Coefficient memory: the register file only asks while the sequencer is
  // stopped, and its answer is the read data three cycles later.
  assign coefficient_memory_enable  = sequencer_coefficient_enable | coefficient_request;
  assign coefficient_memory_write   = coefficient_request & coefficient_write;
  assign coefficient_memory_address = coefficient_request ? coefficient_address : sequencer_coefficient_address;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      coefficient_pipe <= 3'd0;
    end else if (clear) begin
      coefficient_pipe <= 3'd0;
    end else begin
      coefficient_pipe <= {coefficient_pipe[1:0], coefficient_request};
    end
  end

  assign coefficient_done = coefficient_pipe[2];

endmodule

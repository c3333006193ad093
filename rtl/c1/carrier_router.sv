// ============================================================================
// carrier_router.sv : carrier channelizing router top level
// ============================================================================

module carrier_router
  import carrier_pkg::STREAMS;
#(
  parameter int LANES = carrier_pkg::LANES
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [31:0] in0_tdata,
  input  logic        in0_tvalid,
  output logic        in0_tready,
  input  logic [31:0] in1_tdata,
  input  logic        in1_tvalid,
  output logic        in1_tready,
  input  logic [31:0] in2_tdata,
  input  logic        in2_tvalid,
  output logic        in2_tready,
  input  logic [31:0] in3_tdata,
  input  logic        in3_tvalid,
  output logic        in3_tready,

  output logic [31:0] out0_tdata,
  output logic        out0_tvalid,
  input  logic        out0_tready,
  output logic [31:0] out1_tdata,
  output logic        out1_tvalid,
  input  logic        out1_tready,
  output logic [31:0] out2_tdata,
  output logic        out2_tvalid,
  input  logic        out2_tready,
  output logic [31:0] out3_tdata,
  output logic        out3_tvalid,
  input  logic        out3_tready,

  input  logic        pclk,
  input  logic        presetn,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // ==========================================================================
  // Core reset
  // ==========================================================================
  logic clear;
  logic reset_n;

  reset_sync #(
    .ASYNC_ASSERT (0)
  ) u_core_reset (
    .clk        (clk),
    .reset_in_n (rst_n),
    .test_mode  (test_mode),
    .clear      (clear),
    .reset_n    (reset_n)
  );

  // Chains are stitched after synthesis; scan_in stays unconnected here
  assign scan_out = 8'd0;

  // ==========================================================================
  // APB and registers
  // ==========================================================================
  logic        request;
  logic        request_write;
  logic [9:0]  request_address;
  logic [31:0] request_data;
  logic        acknowledge;
  logic [31:0] response_data;
  logic        response_error;

  logic        start;
  logic        stop;
  logic        commit;
  logic        running;
  logic        clearing;
  logic        commit_pending;
  logic        stop_pending;
  logic [15:0] period;
  logic [15:0] commit_period;
  logic        map_copy;
  logic [3:0]  underrun_event;
  logic [3:0]  overrun_event;

  logic        map_write;
  logic [5:0]  map_index;
  logic [5:0]  map_write_data;
  logic [5:0]  map_shadow_data;
  logic [5:0]  map_active_data;

  logic        coefficient_request;
  logic        coefficient_write;
  logic [7:0]  coefficient_address;
  logic [15:0] coefficient_write_data;
  logic        coefficient_done;
  logic [15:0] coefficient_data;

  apb_slave u_apb_slave (
    .pclk            (pclk),
    .presetn         (presetn),
    .test_mode       (test_mode),
    .psel            (psel),
    .penable         (penable),
    .pwrite          (pwrite),
    .paddr           (paddr),
    .pwdata          (pwdata),
    .prdata          (prdata),
    .pready          (pready),
    .pslverr         (pslverr),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .acknowledge     (acknowledge),
    .response_data   (response_data),
    .response_error  (response_error),
    .core_reset_n    (reset_n)
  );

  register_file u_register_file (
    .clk                    (clk),
    .reset_n                (reset_n),
    .clear                  (clear),
    .scan_en                (scan_en),
    .request                (request),
    .request_write          (request_write),
    .request_address        (request_address),
    .request_data           (request_data),
    .acknowledge            (acknowledge),
    .response_data          (response_data),
    .response_error         (response_error),
    .start                  (start),
    .stop                   (stop),
    .commit                 (commit),
    .running                (running),
    .clearing               (clearing),
    .commit_pending         (commit_pending),
    .stop_pending           (stop_pending),
    .period                 (period),
    .commit_period          (commit_period),
    .map_copy               (map_copy),
    .underrun_event         (underrun_event),
    .overrun_event          (overrun_event),
    .map_write              (map_write),
    .map_index              (map_index),
    .map_write_data         (map_write_data),
    .map_shadow_data        (map_shadow_data),
    .map_active_data        (map_active_data),
    .coefficient_request    (coefficient_request),
    .coefficient_write      (coefficient_write),
    .coefficient_address    (coefficient_address),
    .coefficient_write_data (coefficient_write_data),
    .coefficient_done       (coefficient_done),
    .coefficient_read_data  (coefficient_data)
  );

  // ==========================================================================
  // Frame sequencer
  // ==========================================================================
  logic        idle;
  logic        boundary;
  logic [15:0] boundary_period;
  logic        accept;
  logic        flush;
  logic        take;
  logic        slot;
  logic        push;

  logic        analysis_line_enable;
  logic        analysis_line_write;
  logic        analysis_line_zero;
  logic [7:0]  analysis_line_address;
  logic        synthesis_line_enable;
  logic        synthesis_line_write;
  logic        synthesis_line_zero;
  logic [7:0]  synthesis_line_address;

  logic        coefficient_memory_enable;
  logic        coefficient_memory_write;
  logic [7:0]  coefficient_memory_address;

  logic        frame_odd;
  logic        route_lookup;
  logic [5:0]  route_index;
  logic        export_enable;
  logic        export_zero;
  logic [7:0]  export_address;
  logic [1:0]  export_stream;

  logic [3:0]  analysis_read_word;
  logic        analysis_input_valid;
  logic [1:0]  analysis_input_index;
  logic [1:0]  analysis_input_group;
  logic        analysis_input_final;
  logic        analysis_result_write;
  logic [3:0]  analysis_result_word;

  logic [3:0]  synthesis_read_word;
  logic        synthesis_input_valid;
  logic [1:0]  synthesis_input_index;
  logic [1:0]  synthesis_input_group;
  logic        synthesis_result_write;
  logic [3:0]  synthesis_result_word;

  logic [1:0]  operand_kind_next;
  logic        operand_swap;
  logic        operand_pass;
  logic        broadcast_twiddle;
  logic [3:0]  twiddle_exponent;
  logic        twiddle_imaginary;
  logic        twiddle_inverse;
  logic        lane_valid;
  logic        lane_first;
  logic        lane_last;
  logic        lane_subtract;
  logic        lane_high_gain;
  logic        lane_pass;

  frame_sequencer #(
    .LANES (LANES)
  ) u_frame_sequencer (
    .clk                        (clk),
    .reset_n                    (reset_n),
    .clear                      (clear),
    .start                      (start),
    .stop                       (stop),
    .running                    (running),
    .clearing                   (clearing),
    .stop_pending               (stop_pending),
    .idle                       (idle),
    .period                     (period),
    .boundary                   (boundary),
    .boundary_period            (boundary_period),
    .accept                     (accept),
    .flush                      (flush),
    .take                       (take),
    .slot                       (slot),
    .push                       (push),
    .analysis_line_enable       (analysis_line_enable),
    .analysis_line_write        (analysis_line_write),
    .analysis_line_zero         (analysis_line_zero),
    .analysis_line_address      (analysis_line_address),
    .synthesis_line_enable      (synthesis_line_enable),
    .synthesis_line_write       (synthesis_line_write),
    .synthesis_line_zero        (synthesis_line_zero),
    .synthesis_line_address     (synthesis_line_address),
    .coefficient_request        (coefficient_request),
    .coefficient_write          (coefficient_write),
    .coefficient_address        (coefficient_address),
    .coefficient_done           (coefficient_done),
    .coefficient_memory_enable  (coefficient_memory_enable),
    .coefficient_memory_write   (coefficient_memory_write),
    .coefficient_memory_address (coefficient_memory_address),
    .frame_odd                  (frame_odd),
    .route_lookup               (route_lookup),
    .route_index                (route_index),
    .export_enable              (export_enable),
    .export_zero                (export_zero),
    .export_address             (export_address),
    .export_stream              (export_stream),
    .analysis_read_word         (analysis_read_word),
    .analysis_input_valid       (analysis_input_valid),
    .analysis_input_index       (analysis_input_index),
    .analysis_input_group       (analysis_input_group),
    .analysis_input_final       (analysis_input_final),
    .analysis_result_write      (analysis_result_write),
    .analysis_result_word       (analysis_result_word),
    .synthesis_read_word        (synthesis_read_word),
    .synthesis_input_valid      (synthesis_input_valid),
    .synthesis_input_index      (synthesis_input_index),
    .synthesis_input_group      (synthesis_input_group),
    .synthesis_result_write     (synthesis_result_write),
    .synthesis_result_word      (synthesis_result_word),
    .operand_kind_next          (operand_kind_next),
    .operand_swap               (operand_swap),
    .operand_pass               (operand_pass),
    .broadcast_twiddle          (broadcast_twiddle),
    .twiddle_exponent           (twiddle_exponent),
    .twiddle_imaginary          (twiddle_imaginary),
    .twiddle_inverse            (twiddle_inverse),
    .lane_valid                 (lane_valid),
    .lane_first                 (lane_first),
    .lane_last                  (lane_last),
    .lane_subtract              (lane_subtract),
    .lane_high_gain             (lane_high_gain),
    .lane_pass                  (lane_pass)
  );

  // ==========================================================================
  // Coefficient memory
  // ==========================================================================
  sram_1p_256x16 u_coefficients (
    .clk        (clk),
    .clear      (clear),
    .scan_en    (scan_en),
    .enable     (coefficient_memory_enable),
    .write      (coefficient_memory_write),
    .address    (coefficient_memory_address),
    .write_data (coefficient_write_data),
    .read_data  (coefficient_data)
  );

  // ==========================================================================
  // Streams
  // ==========================================================================
  logic [STREAMS-1:0][31:0] in_tdata;
  logic [STREAMS-1:0]       in_tvalid;
  logic [STREAMS-1:0]       in_tready;
  logic [STREAMS-1:0][31:0] out_tdata;
  logic [STREAMS-1:0]       out_tvalid;
  logic [STREAMS-1:0]       out_tready;

  logic [STREAMS-1:0][31:0] sample;
  logic [STREAMS-1:0][31:0] result;

  assign in_tdata  = {in3_tdata, in2_tdata, in1_tdata, in0_tdata};
  assign in_tvalid = {in3_tvalid, in2_tvalid, in1_tvalid, in0_tvalid};
  assign {in3_tready, in2_tready, in1_tready, in0_tready} = in_tready;

  assign {out3_tdata, out2_tdata, out1_tdata, out0_tdata} = out_tdata;
  assign {out3_tvalid, out2_tvalid, out1_tvalid, out0_tvalid} = out_tvalid;
  assign out_tready = {out3_tready, out2_tready, out1_tready, out0_tready};

  for (genvar s = 0; s < STREAMS; s++) begin : g_stream
    stream_in u_stream_in (
      .clk       (clk),
      .reset_n   (reset_n),
      .clear     (clear),
      .scan_en   (scan_en),
      .in_tdata  (in_tdata[s]),
      .in_tvalid (in_tvalid[s]),
      .in_tready (in_tready[s]),
      .accept    (accept),
      .flush     (flush),
      .take      (take),
      .sample    (sample[s]),
      .underrun  (underrun_event[s])
    );

    stream_out u_stream_out (
      .clk        (clk),
      .reset_n    (reset_n),
      .clear      (clear),
      .scan_en    (scan_en),
      .flush      (flush),
      .slot       (slot),
      .push       (push),
      .push_data  (result[s]),
      .overrun    (overrun_event[s]),
      .out_tdata  (out_tdata[s]),
      .out_tvalid (out_tvalid[s]),
      .out_tready (out_tready[s])
    );
  end

  // ==========================================================================
  // Datapath
  // ==========================================================================
  logic [STREAMS-1:0][31:0] analysis_line_data;
  logic [STREAMS-1:0][31:0] synthesis_line_data;
  logic [STREAMS-1:0][31:0] analysis_word;
  logic [STREAMS-1:0][31:0] synthesis_word;
  logic [31:0]              export_data;
  logic [31:0]              routed_word;
  logic [STREAMS-1:0]       routed_valid;
  logic [1:0]               routed_index;
  logic [1:0]               routed_group;

  analysis_bank u_analysis_bank (
    .clk           (clk),
    .reset_n       (reset_n),
    .clear         (clear),
    .scan_en       (scan_en),
    .line_enable   (analysis_line_enable),
    .line_write    (analysis_line_write),
    .line_zero     (analysis_line_zero),
    .line_address  (analysis_line_address),
    .sample        (sample),
    .line_data     (analysis_line_data),
    .input_valid   (analysis_input_valid),
    .input_index   (analysis_input_index),
    .input_group   (analysis_input_group),
    .input_final   (analysis_input_final),
    .result_write  (analysis_result_write),
    .result_word   (analysis_result_word),
    .result        (result),
    .read_word     (analysis_read_word),
    .word          (analysis_word),
    .export_stream (export_stream),
    .export_data   (export_data)
  );

  routing_stage u_routing_stage (
    .clk             (clk),
    .reset_n         (reset_n),
    .clear           (clear),
    .scan_en         (scan_en),
    .map_write       (map_write),
    .map_index       (map_index),
    .map_write_data  (map_write_data),
    .map_shadow_data (map_shadow_data),
    .map_active_data (map_active_data),
    .commit          (commit),
    .boundary        (boundary),
    .boundary_period (boundary_period),
    .idle            (idle),
    .commit_pending  (commit_pending),
    .commit_period   (commit_period),
    .map_copy        (map_copy),
    .export_enable   (export_enable),
    .export_zero     (export_zero),
    .export_address  (export_address),
    .export_data     (export_data),
    .frame_odd       (frame_odd),
    .route_lookup    (route_lookup),
    .route_index     (route_index),
    .routed_word     (routed_word),
    .routed_valid    (routed_valid),
    .routed_index    (routed_index),
    .routed_group    (routed_group)
  );

  synthesis_bank u_synthesis_bank (
    .clk          (clk),
    .reset_n      (reset_n),
    .clear        (clear),
    .scan_en      (scan_en),
    .routed_word  (routed_word),
    .routed_valid (routed_valid),
    .routed_index (routed_index),
    .routed_group (routed_group),
    .input_valid  (synthesis_input_valid),
    .input_index  (synthesis_input_index),
    .input_group  (synthesis_input_group),
    .result_write (synthesis_result_write),
    .result_word  (synthesis_result_word),
    .result       (result),
    .read_word    (synthesis_read_word),
    .word         (synthesis_word),
    .line_enable  (synthesis_line_enable),
    .line_write   (synthesis_line_write),
    .line_zero    (synthesis_line_zero),
    .line_address (synthesis_line_address),
    .line_data    (synthesis_line_data)
  );

  mac_array #(
    .LANES (LANES)
  ) u_mac_array (
    .clk                 (clk),
    .reset_n             (reset_n),
    .scan_en             (scan_en),
    .analysis_line_data  (analysis_line_data),
    .synthesis_line_data (synthesis_line_data),
    .analysis_word       (analysis_word),
    .synthesis_word      (synthesis_word),
    .coefficient_data    (coefficient_data),
    .operand_kind_next   (operand_kind_next),
    .operand_swap        (operand_swap),
    .operand_pass        (operand_pass),
    .broadcast_twiddle   (broadcast_twiddle),
    .twiddle_exponent    (twiddle_exponent),
    .twiddle_imaginary   (twiddle_imaginary),
    .twiddle_inverse     (twiddle_inverse),
    .lane_valid          (lane_valid),
    .lane_first          (lane_first),
    .lane_last           (lane_last),
    .lane_subtract       (lane_subtract),
    .lane_high_gain      (lane_high_gain),
    .lane_pass           (lane_pass),
    .result              (result)
  );

  // ==========================================================================
  // Schedule checks
  // ==========================================================================
  // The checks wait for rst_n as well as the synchronized reset, because the
  // synchronizer holds no defined value until rst_n has passed through it.
  // The register file reaches the coefficients only while no period runs
  coefficient_shared : assert property (@(posedge clk) disable iff (!rst_n || !reset_n)
    !(u_frame_sequencer.sequencer_coefficient_enable & coefficient_request));

  // A synthesis line write outside the clear pass stores a second stage
  line_store : assert property (@(posedge clk) disable iff (!rst_n || !reset_n)
    !(synthesis_line_enable & synthesis_line_write & ~synthesis_line_zero & ~(&u_synthesis_bank.transform_valid)));

  // One writer per cycle on a transform register, and butterfly inputs at
  // least four cycles apart
  for (genvar s = 0; s < STREAMS; s++) begin : g_check
    analysis_writer : assert property (@(posedge clk) disable iff (!rst_n || !reset_n)
      !(u_analysis_bank.g_stream[s].u_transform.drain_write & analysis_result_write));

    synthesis_writer : assert property (@(posedge clk) disable iff (!rst_n || !reset_n)
      !(u_synthesis_bank.g_stream[s].u_transform.drain_write & synthesis_result_write));

    analysis_spacing : assert property (@(posedge clk) disable iff (!rst_n || !reset_n)
      !(u_analysis_bank.g_stream[s].u_transform.u_butterfly.input_valid
        & u_analysis_bank.g_stream[s].u_transform.u_butterfly.update
        & (u_analysis_bank.g_stream[s].u_transform.u_butterfly.update_index != 2'd3)));

    synthesis_spacing : assert property (@(posedge clk) disable iff (!rst_n || !reset_n)
      !(u_synthesis_bank.g_stream[s].u_transform.u_butterfly.input_valid
        & u_synthesis_bank.g_stream[s].u_transform.u_butterfly.update
        & (u_synthesis_bank.g_stream[s].u_transform.u_butterfly.update_index != 2'd3)));

    // First input after a reset has index 0
    // The simulators take no unbounded sequence, so a flag of its own marks
    // the first input. It is built from the butterflies' input strobes at
    // this level, because the RTL check elaborates every module apart and
    // takes no hierarchical reference outside an assertion. Nothing in the
    // design reads it, and synthesis drops it.
    logic analysis_started;
    logic synthesis_started;

    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        analysis_started  <= 1'b0;
        synthesis_started <= 1'b0;
      end else begin
        analysis_started  <= analysis_started | analysis_input_valid;
        synthesis_started <= synthesis_started | synthesis_input_valid | routed_valid[s];
      end
    end

    analysis_first_index : assert property (@(posedge clk) disable iff (!rst_n || !reset_n)
      !(u_analysis_bank.g_stream[s].u_transform.u_butterfly.input_valid & ~analysis_started
        & (u_analysis_bank.g_stream[s].u_transform.u_butterfly.input_index != 2'd0)));

    synthesis_first_index : assert property (@(posedge clk) disable iff (!rst_n || !reset_n)
      !(u_synthesis_bank.g_stream[s].u_transform.u_butterfly.input_valid & ~synthesis_started
        & (u_synthesis_bank.g_stream[s].u_transform.u_butterfly.input_index != 2'd0)));
  end

endmodule

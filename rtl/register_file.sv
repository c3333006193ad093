// ============================================================================
// register_file.sv : control registers and clk side of the handshake
// ============================================================================

module register_file (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        clear,
  input  logic        scan_en,
  input  logic        request,
  input  logic        request_write,
  input  logic [9:0]  request_address,
  input  logic [31:0] request_data,
  output logic        acknowledge,
  output logic [31:0] response_data,
  output logic        response_error,
  output logic        start,
  output logic        stop,
  output logic        commit,
  input  logic        running,
  input  logic        clearing,
  input  logic        commit_pending,
  input  logic        stop_pending,
  input  logic [15:0] period,
  input  logic [15:0] commit_period,
  input  logic        map_copy,
  input  logic [3:0]  underrun_event,
  input  logic [3:0]  overrun_event,
  output logic        map_write,
  output logic [5:0]  map_index,
  output logic [5:0]  map_write_data,
  input  logic [5:0]  map_shadow_data,
  input  logic [5:0]  map_active_data,
  output logic        coefficient_request,
  output logic        coefficient_write,
  output logic [7:0]  coefficient_address,
  output logic [15:0] coefficient_write_data,
  input  logic        coefficient_done,
  input  logic [15:0] coefficient_read_data
);

  // Word addresses
  localparam logic [9:0]  CONTROL_ADDRESS  = 10'h000;
  localparam logic [9:0]  STATUS_ADDRESS   = 10'h001;
  localparam logic [9:0]  FLAGS_ADDRESS    = 10'h002;
  localparam logic [9:0]  FRAME_ADDRESS    = 10'h003;
  localparam logic [9:0]  ID_ADDRESS       = 10'h004;
  localparam logic [3:0]  SHADOW_PAGE      = 4'b0001;
  localparam logic [3:0]  ACTIVE_PAGE      = 4'b0010;
  localparam logic [1:0]  COEFFICIENT_PAGE = 2'b01;
  localparam logic [31:0] ID_VALUE         = 32'h4348_5203;

  logic        request_synced;
  logic        request_armed;
  logic        executing;
  logic        coefficient_wait;
  logic        take;
  logic        write;
  logic [9:0]  address;
  logic [31:0] data;
  logic        capture_clock;
  logic        response_clock;

  logic        control_hit;
  logic        status_hit;
  logic        flags_hit;
  logic        frame_hit;
  logic        id_hit;
  logic        shadow_hit;
  logic        active_hit;
  logic        coefficient_hit;
  logic        mapped;
  logic        read_only;
  logic        coefficient_blocked;
  logic        access_error;
  logic        coefficient_start;
  logic        coefficient_finish;
  logic        register_finish;
  logic        flags_clear;
  logic [31:0] read_value;

  logic [3:0]  underrun_flags;
  logic [3:0]  overrun_flags;
  logic        commit_applied;

  // ==========================================================================
  // Request capture
  // ==========================================================================
  sync_cell #(
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk      (clk),
    .reset_n  (reset_n),
    .data_in  (request),
    .data_out (request_synced)
  );

  // After a core reset a request is taken only once request has been seen
  // low, which is why the synchronizer resets to 1. The pclk side may drop a
  // request that the reset cut only after the reset has ended, and that
  // request must not be served.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      request_armed <= 1'b0;
    end else begin
      request_armed <= request_armed | ~request_synced;
    end
  end

  assign take = request_synced & request_armed & ~executing & ~coefficient_wait & ~acknowledge;

  // The request fields are held by the pclk side while request is high, so
  // they are captured here once, qualified by the synchronized request.
  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    write   <= request_write;
    address <= request_address;
    data    <= request_data;
  end

  // ==========================================================================
  // Decode
  // ==========================================================================
  assign control_hit     = address == CONTROL_ADDRESS;
  assign status_hit      = address == STATUS_ADDRESS;
  assign flags_hit       = address == FLAGS_ADDRESS;
  assign frame_hit       = address == FRAME_ADDRESS;
  assign id_hit          = address == ID_ADDRESS;
  assign shadow_hit      = address[9:6] == SHADOW_PAGE;
  assign active_hit      = address[9:6] == ACTIVE_PAGE;
  assign coefficient_hit = address[9:8] == COEFFICIENT_PAGE;

  assign mapped              = control_hit | status_hit | flags_hit | frame_hit | id_hit
                             | shadow_hit | active_hit | coefficient_hit;
  assign read_only           = status_hit | frame_hit | id_hit | active_hit;
  assign coefficient_blocked = running | clearing;
  assign access_error        = ~mapped | (write & read_only) | (coefficient_hit & coefficient_blocked);

  // Read multiplexer
  assign read_value = ({32{status_hit}}      & {28'd0, stop_pending, commit_pending, clearing, running})
                    | ({32{flags_hit}}       & {15'd0, commit_applied, 4'd0, overrun_flags, 4'd0, underrun_flags})
                    | ({32{frame_hit}}       & {commit_period, period})
                    | ({32{id_hit}}          & ID_VALUE)
                    | ({32{shadow_hit}}      & {26'd0, map_shadow_data})
                    | ({32{active_hit}}      & {26'd0, map_active_data})
                    | ({32{coefficient_hit}} & {{16{coefficient_read_data[15]}}, coefficient_read_data});

  // ==========================================================================
  // Execution
  // ==========================================================================
  assign coefficient_start  = executing & coefficient_hit & ~coefficient_blocked;
  assign coefficient_finish = coefficient_wait & coefficient_done;
  assign register_finish    = executing & ~coefficient_start;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      executing        <= 1'b0;
      coefficient_wait <= 1'b0;
      acknowledge      <= 1'b0;
    end else begin
      executing        <= take;
      coefficient_wait <= coefficient_start | (coefficient_wait & ~coefficient_done);
      acknowledge      <= register_finish | coefficient_finish | (acknowledge & request_synced);
    end
  end

  // Held while acknowledge is high and through a core reset, because the
  // pclk side samples them on its own synchronized acknowledge.
  clock_gate u_response_gate (
    .clk         (clk),
    .enable      (register_finish | coefficient_finish),
    .test_enable (scan_en),
    .gated_clk   (response_clock)
  );

  always_ff @(posedge response_clock) begin
    response_data  <= (write | access_error) ? 32'd0 : read_value;
    response_error <= access_error;
  end

  // Commands
  assign start  = executing & write & control_hit & data[0];
  assign stop   = executing & write & control_hit & data[1];
  assign commit = executing & write & control_hit & data[2];

  // Map port
  assign map_write      = executing & write & shadow_hit;
  assign map_index      = address[5:0];
  assign map_write_data = data[5:0];

  // Coefficient port, an SRAM enable source
  assign coefficient_request    = coefficient_start & ~clear;
  assign coefficient_write      = write;
  assign coefficient_address    = address[7:0];
  assign coefficient_write_data = data[15:0];

  // ==========================================================================
  // Flags
  // ==========================================================================
  // A set in the same cycle as a write-one-to-clear wins.
  assign flags_clear = executing & write & flags_hit;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      underrun_flags <= 4'd0;
      overrun_flags  <= 4'd0;
      commit_applied <= 1'b0;
    end else begin
      underrun_flags <= (underrun_flags & ~({4{flags_clear}} & data[3:0]))  | underrun_event;
      overrun_flags  <= (overrun_flags  & ~({4{flags_clear}} & data[11:8])) | overrun_event;
      commit_applied <= (commit_applied & ~(flags_clear & data[16])) | map_copy;
    end
  end

endmodule

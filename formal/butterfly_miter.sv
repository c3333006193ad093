// ============================================================================
// butterfly_miter.sv : release 1.0 and current butterflies on shared inputs
// ============================================================================

module butterfly_miter #(
  parameter bit INVERSE        = 1'b0,
  parameter bit PLACE_RELATION = 1'b0
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        input_valid,
  input  logic [1:0]  input_index,
  input  logic [31:0] input_data,
  input  logic        output_rotate
);

  logic        release_valid;
  logic [1:0]  release_index;
  logic [31:0] release_data;
  logic        current_valid;
  logic [1:0]  current_index;
  logic [31:0] current_data;

  // ==========================================================================
  // Both versions
  // ==========================================================================
  // Scan is off, as in functional mode
  radix4_butterfly_release #(
    .INVERSE (INVERSE)
  ) u_release (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (1'b0),
    .input_valid   (input_valid),
    .input_index   (input_index),
    .input_data    (input_data),
    .output_rotate (output_rotate),
    .output_valid  (release_valid),
    .output_index  (release_index),
    .output_data   (release_data)
  );

  radix4_butterfly #(
    .INVERSE (INVERSE)
  ) u_current (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (1'b0),
    .input_valid   (input_valid),
    .input_index   (input_index),
    .input_data    (input_data),
    .output_rotate (output_rotate),
    .output_valid  (current_valid),
    .output_index  (current_index),
    .output_data   (current_data)
  );

  // ==========================================================================
  // Input rules
  // ==========================================================================
  // busy counts down the three cycles after an input in which the next one
  // may not come. started is set by the first input after a reset, and
  // aligned by the last update of that input.
  logic [1:0] busy;
  logic       started;
  logic       aligned;
  logic       reset_seen = 1'b0;
  logic       loaded     = 1'b0;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      busy    <= 2'd0;
      started <= 1'b0;
      aligned <= 1'b0;
    end else begin
      busy    <= input_valid ? 2'd3 : busy - 2'(busy != 2'd0);
      started <= started | input_valid;
      aligned <= aligned | (started & u_current.update & (u_current.update_index == 2'd3));
    end
  end

  always_comb begin
    if (reset_n) begin
      assume (!(input_valid && (busy != 2'd0)));
      assume (!(input_valid && !started && (input_index != 2'd0)));
    end
  end

  // The first cycle is in reset, from any state of both versions
  always_ff @(posedge clk) begin
    reset_seen <= 1'b1;
  end

  always_comb begin
    if (!reset_seen) begin
      assume (!reset_n);
    end
  end

  // ==========================================================================
  // Equal outputs
  // ==========================================================================
  // The output register has no reset, so its data are compared from the
  // first output after the first reset on, and through every later reset.
  always_ff @(posedge clk) begin
    if (reset_seen && reset_n && current_valid) begin
      loaded <= 1'b1;
    end
  end

  always_comb begin
    assert (current_valid == release_valid);
    assert (current_index == release_index);
    if (loaded) begin
      assert (current_data == release_data);
    end
  end

  // ==========================================================================
  // Place relation
  // ==========================================================================
  // Place p of the current version holds release 1.0's sum (p + update_index)
  // mod 4 once the first input after a reset has written it. These
  // assertions make the output property inductive for k-induction, and
  // they are proved along with it.
  if (PLACE_RELATION) begin : g_relation
    always_comb begin
      assert (u_current.update == u_release.update);
      assert (u_current.update_index == u_release.update_index);
      assert (u_current.turn == u_release.turn);
      assert (busy == (u_current.update ? 2'd3 - u_current.update_index : 2'd0));
      assert (u_current.update || (u_current.update_index == 2'd0));
      assert (started || !u_current.update);
      assert (started || !aligned);
      if (started) begin
        assert (u_current.held_index == u_release.held_index);
        assert (u_current.held_re == u_release.held_re);
        assert (u_current.held_im == u_release.held_im);
      end
      if (started && !aligned) begin
        assert (u_current.update);
        assert (u_current.held_index == 2'd0);
      end
      if (loaded || u_current.output_valid) begin
        assert (u_current.final_re == u_release.final_re);
        assert (u_current.final_im == u_release.final_im);
      end
    end

    for (genvar p = 0; p < 4; p++) begin : g_place
      logic [1:0] source;
      logic       written;

      assign source  = 2'(p) + u_current.update_index;
      assign written = aligned | (started & (3'(p) + 3'(u_current.update_index) >= 3'd4));

      always_comb begin
        if (written) begin
          assert (u_current.sum_re[p] == u_release.sum_re[source]);
          assert (u_current.sum_im[p] == u_release.sum_im[source]);
        end
      end
    end
  end

  // ==========================================================================
  // Reachable cases
  // ==========================================================================
  // An output after a reset that cut the updates of the previous input
  logic mid_updates = 1'b0;
  logic cut         = 1'b0;

  always_ff @(posedge clk) begin
    mid_updates <= u_current.update && (u_current.update_index != 2'd3);
    if (!reset_n && mid_updates) begin
      cut <= 1'b1;
    end
  end

  always_comb begin
    cover (loaded && current_valid && (current_index == 2'd3));
    cover (cut && current_valid && (current_index == 2'd3));
  end

endmodule

// ============================================================================
// sde_reset_sync.sv : reset synchronizer with selectable assertion
// ============================================================================

module sde_reset_sync #(
  parameter bit ASYNC_ASSERT = 1'b1
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst
);

  logic stage2;

  if (ASYNC_ASSERT) begin : async_gen
    logic clear_n;
    (* async_reg = "true" *) logic stage1;
    (* async_reg = "true" *) logic stage2_q;

    // The clear is held off in test mode, so that scan shift never resets
    // these stages.
    assign clear_n = rst_n | test_mode;

    always_ff @(posedge clk or negedge clear_n) begin
      if (!clear_n) begin
        stage1 <= 1'b1;
        stage2_q <= 1'b1;
      end else begin
        stage1 <= 1'b0;
        stage2_q <= stage1;
      end
    end

    assign stage2 = stage2_q;
  end else begin : sync_gen
    (* async_reg = "true" *) logic stage1;
    (* async_reg = "true" *) logic stage2_q;

    always_ff @(posedge clk) begin
      stage1 <= ~rst_n;
      stage2_q <= stage1;
    end

    assign stage2 = stage2_q;
  end

  assign rst = stage2 & ~test_mode;

endmodule

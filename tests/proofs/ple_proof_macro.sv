// ============================================================================
// ple_proof_macro.sv    Single-port SRAM read register as the kit's model
// ============================================================================

// The harness gives the stored word at the addressed row, left free so that
// it covers every content the array can hold. The output register is never
// reset: a read loads it, a write with the read enable high writes through,
// and it holds otherwise.
module ple_proof_macro #(
  parameter int ADDRESS_BITS = 6
) (
  input  logic                    clk,
  input  logic                    men,
  input  logic                    wen,
  input  logic                    ren,
  input  logic [ADDRESS_BITS-1:0] addr,
  input  logic [63:0]             din,
  input  logic [63:0]             bm,
  input  logic [63:0]             stored,
  output logic [63:0]             dout
);

  always_ff @(posedge clk) begin
    if (men & wen) begin
      if (ren) begin
        dout <= (stored & ~bm) | (din & bm);
      end
    end else if (men & ren) begin
      dout <= stored;
    end
  end

endmodule

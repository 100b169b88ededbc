// Reset synchronizer, asynchronous assertion and synchronous release.
// In test mode the raw reset passes straight through, so scan controls every clear.
module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic meta;
  logic synced;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      meta   <= 1'b0;
      synced <= 1'b0;
    end else begin
      meta   <= 1'b1;
      synced <= meta;
    end
  end

  // kit mux, so that synthesis adds no glitch cover that lets the raw reset through in functional mode
  sg13g2_mux2_1 u_bypass (
    .A0(synced),
    .A1(rst_in_n),
    .S (test_mode),
    .X (rst_out_n)
  );

endmodule

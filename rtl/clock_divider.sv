// Divide-by-two output clock with its phase for the serializer
module clock_divider (
  input  logic clk,
  input  logic rst_n,
  output logic div_phase,
  output logic out_div_clk
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      div_phase <= 1'b0;
    end else begin
      div_phase <= ~div_phase;
    end
  end

  // The divided clock is defined at this buffer's output, so it must survive synthesis.
  (* keep *)
  sg13g2_buf_4 u_out_div_buf (
    .A(div_phase),
    .X(out_div_clk)
  );

endmodule

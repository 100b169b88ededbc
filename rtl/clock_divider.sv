// Divide-by-two output clock, its phase for the serializer, and the forwarded clock half a core
// cycle behind it
module clock_divider (
  input  logic clk,
  input  logic rst_n,
  output logic div_phase,
  output logic out_div_clk,
  output logic fwd_clk
);

  logic fwd_phase;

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

  // forwarded clock
  // The falling-edge copy of the phase puts the rising out_clk edge 3.75 ns after the divided
  // clock's, so the output data change in the middle of the receiver's window.
  always_ff @(negedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fwd_phase <= 1'b0;
    end else begin
      fwd_phase <= div_phase;
    end
  end

  assign fwd_clk = fwd_phase;

endmodule

// Read-only probes of the engines and the framer for the stall measurements of the workload
module kumara_engine_probe (
  input logic clk,
  input logic rst_n,
  input logic stall
);
  import kumara_tb_pkg::*;

  string path;
  int    index;
  bit    packer;

  // Engine index and probe kind from the instance path
  initial begin
    path = $sformatf("%m");
    index = 0;
    packer = 0;
    for (int i = 0; i + 12 < path.len(); i++)
      if (path.substr(i, i + 10) == "gen_engine[")
        index = int'(path[i + 11]) - 48;
    for (int i = 0; i + 8 < path.len(); i++)
      if (path.substr(i, i + 7) == "u_packer")
        packer = 1;
    probes_bound = 1;
  end

  always @(posedge clk)
    if (rst_n && stall) begin
      if (packer)
        engine_output_stalls[index]++;
      else
        engine_coder_waits[index]++;
    end
endmodule

module kumara_queue_probe (
  input logic clk,
  input logic rst_n,
  input logic queue_full,
  input logic [7:0] queue_used
);
  import kumara_tb_pkg::*;

  always @(posedge clk)
    if (rst_n) begin
      if (queue_full)
        queue_full_cycles++;
      if (int'(queue_used) > queue_most)
        queue_most = int'(queue_used);
    end
endmodule

// The packer stalls when its output FIFO is full while it holds a payload word, pads or sends charges.
// The coder waits when the symbol FIFO behind it leaves no room for another bin.
bind bit_packer kumara_engine_probe output_probe (
  .clk  (clk),
  .rst_n(rst_n),
  .stall(out_full && (phase != PAYLOAD || held_valid))
);

bind coder_engine kumara_engine_probe coder_probe (
  .clk  (gclk),
  .rst_n(rst_n),
  .stall(state == CODE && !issue_allowed)
);

bind framer kumara_queue_probe queue_probe (
  .clk       (clk),
  .rst_n     (rst_n),
  .queue_full(!room),
  .queue_used(write_ptr - read_ptr)
);

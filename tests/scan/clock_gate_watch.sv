// Watch on every clock gate of the netlist, bound by cell type
package clock_gate_watch_pkg;

  // set by the bench
  bit must_be_open;
  bit must_be_known;

  // counted by the watches
  int gates;
  int shut;
  int unknown;

endpackage

// The enable that the latch holds is sampled on each rising clock at the gate, while the gate
// passes that clock pulse. In shift every gate must hold 1, whatever its functional enable does.
module clock_gate_watch (
  input wire clk,
  input wire latched,
  input wire gclk
);
  import clock_gate_watch_pkg::*;

  initial gates++;

  always @(posedge clk) begin
    if (must_be_open && latched !== 1'b1) begin
      shut++;
      if (shut <= 5) begin
        $display("%.1f ns: clock gate %m shut in shift, latch %b", $realtime, latched);
      end
    end
    if (must_be_known && $isunknown({latched, gclk})) begin
      unknown++;
      if (unknown <= 5) begin
        $display("%.1f ns: clock gate %m unknown, latch %b, gated clock %b", $realtime, latched, gclk);
      end
    end
  end

endmodule

// The latch is an internal net of the kit's cell models.
bind sg13g2_slgcp_1 clock_gate_watch watch (
  .clk    (CLK),
  .latched(int_fwire_int_GATE),
  .gclk   (GCLK)
);

bind sg13g2_lgcp_1 clock_gate_watch watch (
  .clk    (CLK),
  .latched(int_fwire_int_GATE),
  .gclk   (GCLK)
);

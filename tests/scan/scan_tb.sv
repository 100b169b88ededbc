// Scan shift test of the stitched netlist
`timescale 1ns / 1ps

module scan_tb;

  localparam int CHAINS = 6;
  localparam real PERIOD = 40.0;
  localparam real INPUT_DELAY = 10.0;
  localparam real SAMPLE_DELAY = 30.0;

  logic        core_clk;
  logic        rst_n;
  logic        test_mode;
  logic        scan_en;
  logic [3:0]  lnk_clk;
  logic [3:0]  lnk_frame;
  logic [19:0] lnk_data;
  logic        spi_sclk;
  logic        spi_cs_n;
  logic        spi_mosi;
  wire         spi_miso;
  wire         out_clk;
  wire  [5:0]  out_data;

  kumara_chip dut (
    .lnk0_clk  (lnk_clk[0]),
    .lnk0_frame(lnk_frame[0]),
    .lnk0_data (lnk_data[4:0]),
    .lnk1_clk  (lnk_clk[1]),
    .lnk1_frame(lnk_frame[1]),
    .lnk1_data (lnk_data[9:5]),
    .lnk2_clk  (lnk_clk[2]),
    .lnk2_frame(lnk_frame[2]),
    .lnk2_data (lnk_data[14:10]),
    .lnk3_clk  (lnk_clk[3]),
    .lnk3_frame(lnk_frame[3]),
    .lnk3_data (lnk_data[19:15]),
    .out_clk   (out_clk),
    .out_data  (out_data),
    .spi_sclk  (spi_sclk),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en)
  );

  // chain list
  int    flops [CHAINS];
  int    falling [CHAINS];
  int    latency [CHAINS];
  string in_port [CHAINS];
  string out_port [CHAINS];
  int    longest;

  task automatic read_chains(string path);
    int    file;
    int    chain;
    int    length;
    int    falling_flops;
    int    lockups;
    int    found;
    string line;
    string scan_in;
    string scan_out;

    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open the chain list %s", path);
    end
    found = 0;
    while ($fgets(line, file) > 0) begin
      if (line.substr(0, 5) != "chain ") begin
        continue;
      end
      if ($sscanf(line, "chain %d in %s out %s flops %d falling %d lockups %d",
                  chain, scan_in, scan_out, length, falling_flops, lockups) != 6
          || chain < 0 || chain >= CHAINS) begin
        $fatal(1, "unreadable chain line: %s", line);
      end
      flops[chain]    = length;
      falling[chain]  = falling_flops;
      in_port[chain]  = scan_in;
      out_port[chain] = scan_out;
      found++;
    end
    $fclose(file);
    if (found != CHAINS) begin
      $fatal(1, "the chain list holds %0d chains, not %0d", found, CHAINS);
    end
  endtask

  // scan pins
  // Chains 0 to 4 enter on lnk0_data[4:0] and chain 5 on lnk1_data[0]. Chain i leaves on
  // out_data[i].
  function automatic int scan_in_bit(int chain);
    return chain < 5 ? chain : 5;
  endfunction

  function automatic string scan_in_name(int chain);
    return chain < 5 ? $sformatf("lnk0_data[%0d]", chain) : "lnk1_data[0]";
  endfunction

  // patterns
  // Each phase fills every chain and pushes the previous phase out, so each phase's bits are
  // loaded under one spi_cs_n level and unloaded under the level of the next phase.
  bit history [CHAINS][$];
  int cycle;
  int checked [CHAINS];
  int errors [CHAINS];
  int unsigned lfsr;

  function automatic bit pattern_bit(int phase, int chain, int step);
    case (phase)
      0: return ((step + chain) >> 1) & 1;
      1: return 1'b1;
      2: return 1'b0;
      default: return lfsr[chain];
    endcase
  endfunction

  task automatic shift_phase(int phase, int cycles);
    for (int step = 0; step < cycles; step++) begin
      @(posedge core_clk);
      #(INPUT_DELAY);
      lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
      for (int chain = 0; chain < CHAINS; chain++) begin
        bit value;
        value = pattern_bit(phase, chain, step);
        history[chain].push_back(value);
        lnk_data[scan_in_bit(chain)] = value;
      end

      #(SAMPLE_DELAY - INPUT_DELAY);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int source;
        source = cycle - latency[chain];
        if (source < 0) begin
          continue;
        end
        checked[chain]++;
        if (out_data[chain] !== history[chain][source]) begin
          errors[chain]++;
          if (errors[chain] <= 5) begin
            $display("chain %0d: cycle %0d out %b, expected %b (bit %0d in)", chain, cycle,
                     out_data[chain], history[chain][source], source);
          end
        end
      end
      cycle++;
    end
  endtask

  // clock
  initial begin
    core_clk = 1'b0;
    forever #(PERIOD / 2.0) core_clk = ~core_clk;
  end

  initial begin
    string path;
    int    failures;

    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "no chain list given (+chains=FILE)");
    end
    read_chains(path);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (in_port[chain] != scan_in_name(chain) || out_port[chain] != $sformatf("out_data[%0d]", chain)) begin
        $fatal(1, "chain %0d runs from %s to %s in the chain list", chain, in_port[chain], out_port[chain]);
      end
    end

    // A chain that starts on a falling-edge flop takes its first bit half a cycle after the
    // pin changes, so it delivers each bit one cycle earlier than its length.
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      latency[chain] = flops[chain] - (falling[chain] > 0 ? 1 : 0);
      longest = latency[chain] > longest ? latency[chain] : longest;
    end

    rst_n     = 1'b1;
    test_mode = 1'b1;
    scan_en   = 1'b1;
    lnk_clk   = '0;
    lnk_frame = '0;
    lnk_data  = '0;
    spi_sclk  = 1'b0;
    spi_mosi  = 1'b0;
    spi_cs_n  = 1'b1;
    lfsr      = 32'h1d87_2b41;
    cycle     = 0;
    clock_gate_watch_pkg::must_be_open = 1'b1;

    // spi_cs_n high, then low
    shift_phase(0, longest + 8);
    shift_phase(3, longest + 8);
    spi_cs_n = 1'b0;
    shift_phase(1, longest + 8);
    shift_phase(3, longest + 8);
    shift_phase(2, longest + 8);
    clock_gate_watch_pkg::must_be_open = 1'b0;

    // results
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d  %s -> %s  flops %4d  latency %4d  checked %5d  errors %0d",
               chain, in_port[chain], out_port[chain], flops[chain], latency[chain],
               checked[chain], errors[chain]);
      if (errors[chain] != 0 || checked[chain] == 0) begin
        failures++;
      end
    end
    $display("clock gates %0d, shut in a shift cycle %0d times", clock_gate_watch_pkg::gates,
             clock_gate_watch_pkg::shut);
    if (failures != 0) begin
      $error("SCAN FAIL: %0d of %0d chains", failures, CHAINS);
    end else if (clock_gate_watch_pkg::shut != 0) begin
      $error("SCAN FAIL: a clock gate shut while scan_en was high");
    end else begin
      $display("SCAN PASS: %0d chains, %0d shift cycles", CHAINS, cycle);
    end
    $finish;
  end

endmodule

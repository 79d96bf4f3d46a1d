`timescale 1ns/1ps

module u3a_scan_tb;
  localparam int CHAINS = 16;
  localparam real PERIOD = 10.0;
  localparam int EXTRA_BITS = 256;

  logic scan_clk = 1'b0;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  u3a dut (
    .clk_sw         (1'b0),
    .scan_clk       (scan_clk),
    .rst_sw_n       (1'b1),
    .lk0_rst_n      (1'b1),
    .lk1_rst_n      (1'b1),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .lk0_pclk       (),
    .lk0_rx_data    ('0),
    .lk0_rx_valid   (1'b0),
    .lk0_rx_sop     (1'b0),
    .lk0_rx_eop     (1'b0),
    .lk0_rx_bytes   ('0),
    .lk0_rx_kind    ('0),
    .lk0_rx_ready   (),
    .lk0_rx_crc_err (),
    .lk0_tx_data    (),
    .lk0_tx_valid   (),
    .lk0_tx_sop     (),
    .lk0_tx_eop     (),
    .lk0_tx_bytes   (),
    .lk0_tx_kind    (),
    .lk0_tx_bad     (),
    .lk0_tx_ready   (1'b0),
    .lk1_pclk       (),
    .lk1_rx_data    ('0),
    .lk1_rx_valid   (1'b0),
    .lk1_rx_sop     (1'b0),
    .lk1_rx_eop     (1'b0),
    .lk1_rx_bytes   ('0),
    .lk1_rx_kind    ('0),
    .lk1_rx_ready   (),
    .lk1_rx_crc_err (),
    .lk1_tx_data    (),
    .lk1_tx_valid   (),
    .lk1_tx_sop     (),
    .lk1_tx_eop     (),
    .lk1_tx_bytes   (),
    .lk1_tx_kind    (),
    .lk1_tx_bad     (),
    .lk1_tx_ready   (1'b0),
    .sw0_rx_data    ('0),
    .sw0_rx_valid   (1'b0),
    .sw0_rx_last    (1'b0),
    .sw0_rx_ready   (),
    .sw0_rx_credit  (),
    .sw0_tx_data    (),
    .sw0_tx_valid   (),
    .sw0_tx_last    (),
    .sw0_tx_ready   (1'b0),
    .sw0_tx_credit  (1'b0),
    .sw1_rx_data    ('0),
    .sw1_rx_valid   (1'b0),
    .sw1_rx_last    (1'b0),
    .sw1_rx_ready   (),
    .sw1_rx_credit  (),
    .sw1_tx_data    (),
    .sw1_tx_valid   (),
    .sw1_tx_last    (),
    .sw1_tx_ready   (1'b0),
    .sw1_tx_credit  (1'b0)
  );

  int flops[CHAINS];
  int latches[CHAINS];
  int errors;

  // chain lengths from the list that the stitch step writes
  task automatic read_chains(string path);
    int file;
    string line;
    int chain;
    int position;
    string name;
    string master;
    int rows;
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "cannot open the chain list %s", path);
    void'($fgets(line, file));
    while ($fgets(line, file) > 0) begin
      if (line.len() < 2)
        continue;
      if ($sscanf(line, "%d %d %s %s", chain, position, name, master) != 4 || chain < 0 || chain >= CHAINS)
        $fatal(1, "unreadable line in the chain list: %s", line);
      rows++;
      if (master.substr(0, 3) == "SDFH")
        flops[chain]++;
      else if (master.substr(0, 2) == "DLL")
        latches[chain]++;
      else
        $fatal(1, "cell %s of chain %0d is neither a scan flip-flop nor a lockup latch", master, chain);
    end
    $fclose(file);
    if (rows == 0)
      $fatal(1, "the chain list %s is empty", path);
  endtask

  // a different sequence for every chain, so that swapped or joined chains show
  function automatic bit pattern_bit(int chain, int index);
    bit [31:0] state = 32'h9e37_79b9 ^ (chain * 32'h85eb_ca6b) ^ (index * 32'hc2b2_ae35);
    state ^= state >> 15;
    state *= 32'h2c1b_3c6d;
    state ^= state >> 12;
    return state[7];
  endfunction

  initial begin
    string path;
    int longest;
    int cycles;
    int matched[CHAINS];
    int first_known[CHAINS];

    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "no +chains= list given");
    read_chains(path);
    for (int k = 0; k < CHAINS; k++) begin
      if (flops[k] == 0)
        $fatal(1, "chain %0d has no flip-flops in the list", k);
      if (flops[k] > longest)
        longest = flops[k];
      first_known[k] = -1;
    end
    cycles = longest + EXTRA_BITS;

    // The bit driven before edge i leaves chain k after edge i + length - 1, inverted once by every
    // flip-flop. Inputs change and outputs are sampled on the falling edge.
    for (int edge_index = 0; edge_index <= cycles; edge_index++) begin
      for (int k = 0; k < CHAINS; k++)
        scan_in[k] = pattern_bit(k, edge_index);
      #(PERIOD / 2.0);
      scan_clk = 1'b1;
      #(PERIOD / 2.0);
      scan_clk = 1'b0;
      for (int k = 0; k < CHAINS; k++) begin
        automatic int source = edge_index - flops[k] + 1;
        bit expected;
        if (first_known[k] < 0 && !$isunknown(scan_out[k]))
          first_known[k] = edge_index;
        if (source < 0)
          continue;
        expected = pattern_bit(k, source) ^ flops[k][0];
        if (scan_out[k] !== expected) begin
          errors++;
          if (errors <= 20)
            $display("chain %0d: bit %0d out after edge %0d is %b, expected %b", k, source, edge_index, scan_out[k], expected);
        end else begin
          matched[k]++;
        end
      end
    end

    for (int k = 0; k < CHAINS; k++) begin
      if (first_known[k] != flops[k] - 1) begin
        errors++;
        $display("chain %0d: output known after edge %0d, not after edge %0d", k, first_known[k], flops[k] - 1);
      end
    end
    for (int k = 0; k < CHAINS; k++)
      $display("chain %2d: %0d flip-flops, %0d lockup latches, %0d bits out as expected, output known after edge %0d",
               k, flops[k], latches[k], matched[k], first_known[k]);
    if (errors > 0) begin
      $display("SCAN FAIL: %0d errors", errors);
      $error("scan shift failed");
    end else begin
      $display("SCAN PASS: %0d chains, %0d shift cycles", CHAINS, cycles + 1);
    end
    $finish;
  end
endmodule

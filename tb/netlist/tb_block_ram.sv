// Block RAM model against the RTL memories
`timescale 1ns / 1ps
module tb_block_ram;

  logic clk = 1'b0;
  logic read_clk = 1'b0;

  always #5.0 clk = ~clk;
  always #3.7 read_clk = ~read_clk;

  // page buffer block, 36 bits on two clocks
  logic        page_write_enable = 1'b0;
  logic [8:0]  page_write_address = '0;
  logic [35:0] page_write_data = '0;
  logic        page_read_enable = 1'b0;
  logic [8:0]  page_read_address = '0;
  logic [35:0] page_rtl_data;
  logic [35:0] page_netlist_data;

  page_buffer_ram page_rtl (
    .write_clk (clk), .write_enable (page_write_enable), .write_address (page_write_address),
    .write_data (page_write_data), .read_clk (read_clk), .read_enable (page_read_enable),
    .read_address (page_read_address), .read_data (page_rtl_data)
  );

  page_buffer_ram_netlist page_netlist (
    .write_clk (clk), .write_enable (page_write_enable), .write_address (page_write_address),
    .write_data (page_write_data), .read_clk (read_clk), .read_enable (page_read_enable),
    .read_address (page_read_address), .read_data (page_netlist_data)
  );

  // copy B of the page buffer, both slots in 1024 rows
  logic [9:0]  wide_write_address;
  logic [9:0]  wide_read_address;
  logic [35:0] wide_rtl_data;
  logic [35:0] wide_netlist_data;

  page_buffer_ram #(.ROW_BITS (10)) wide_rtl (
    .write_clk (clk), .write_enable (page_write_enable), .write_address (wide_write_address),
    .write_data (page_write_data), .read_clk (read_clk), .read_enable (page_read_enable),
    .read_address (wide_read_address), .read_data (wide_rtl_data)
  );

  page_buffer_ram_wide_netlist wide_netlist (
    .write_clk (clk), .write_enable (page_write_enable), .write_address (wide_write_address),
    .write_data (page_write_data), .read_clk (read_clk), .read_enable (page_read_enable),
    .read_address (wide_read_address), .read_data (wide_netlist_data)
  );

  // hash bank block, two 18-bit ports on one clock, read through the block
  // RAM's output register
  logic [9:0]  hash_address_a = '0;
  logic        hash_write_a = 1'b0;
  logic [17:0] hash_data_a = '0;
  logic [9:0]  hash_address_b = '0;
  logic        hash_write_b = 1'b0;
  logic [17:0] hash_data_b = '0;
  logic [17:0] hash_rtl_a;
  logic [17:0] hash_rtl_b;
  logic [17:0] hash_netlist_a;
  logic [17:0] hash_netlist_b;

  hash_bank_ram hash_rtl (
    .core_clk (clk), .address_a (hash_address_a), .write_a (hash_write_a), .data_a (hash_data_a),
    .q_a (hash_rtl_a), .address_b (hash_address_b), .write_b (hash_write_b), .data_b (hash_data_b),
    .q_b (hash_rtl_b)
  );

  hash_bank_ram_netlist hash_netlist (
    .core_clk (clk), .address_a (hash_address_a), .write_a (hash_write_a), .data_a (hash_data_a),
    .q_a (hash_netlist_a), .address_b (hash_address_b), .write_b (hash_write_b), .data_b (hash_data_b),
    .q_b (hash_netlist_b)
  );

  int passed = 0;
  int failed = 0;
  int compared = 0;
  int mismatches = 0;

  // Compare only reads of written words, because the RTL memories start unknown.
  logic [511:0]  page_written = '0;
  logic [1023:0] hash_written = '0;
  logic [1023:0] wide_written = '0;
  logic          page_last_valid = 1'b0;
  logic          wide_last_valid = 1'b0;
  logic          hash_read_a_valid = 1'b0;
  logic          hash_read_b_valid = 1'b0;
  logic          hash_last_a_valid = 1'b0;
  logic          hash_last_b_valid = 1'b0;

  task automatic compare(input string what, input logic [35:0] rtl, input logic [35:0] netlist);
    compared++;
    if (rtl !== netlist) begin
      mismatches++;
      if (mismatches <= 5)
        $display("t=%0t FAIL: %s reads %h, the RTL %h", $time, what, netlist, rtl);
    end
  endtask

  always @(posedge read_clk) begin
    #0.1;
    if (page_last_valid) compare("page buffer", page_rtl_data, page_netlist_data);
    if (wide_last_valid) compare("page buffer copy B", wide_rtl_data, wide_netlist_data);
  end

  always @(posedge clk) begin
    #0.1;
    if (hash_last_a_valid) compare("hash port A", {18'd0, hash_rtl_a}, {18'd0, hash_netlist_a});
    if (hash_last_b_valid) compare("hash port B", {18'd0, hash_rtl_b}, {18'd0, hash_netlist_b});
  end

  // drive the page buffer write port
  always @(negedge clk) begin
    page_write_enable  = $urandom_range(0, 1);
    page_write_address = $urandom_range(0, 63);
    page_write_data    = {$urandom, $urandom};
    wide_write_address = {1'($urandom), 3'd0, page_write_address[5:0]};
  end

  always @(posedge clk) begin
    if (page_write_enable) page_written[page_write_address] <= 1'b1;
    if (page_write_enable) wide_written[wide_write_address] <= 1'b1;
  end

  // drive the page buffer read port, away from the address being written
  always @(negedge read_clk) begin
    page_read_enable  = $urandom_range(0, 3) != 0;
    page_read_address = $urandom_range(0, 63);
    wide_read_address = {1'($urandom), 3'd0, page_read_address[5:0]};
  end

  always @(posedge read_clk) begin
    page_last_valid <= page_read_enable && page_written[page_read_address] &&
                       !(page_write_enable && page_write_address == page_read_address);
    wide_last_valid <= page_read_enable && wide_written[wide_read_address] &&
                       !(page_write_enable && wide_write_address == wide_read_address);
  end

  // drive both hash ports without collisions
  always @(negedge clk) begin
    hash_address_a = $urandom_range(0, 127);
    hash_address_b = $urandom_range(0, 127);
    hash_write_a   = $urandom_range(0, 2) == 0;
    hash_write_b   = $urandom_range(0, 2) == 0;
    hash_data_a    = $urandom;
    hash_data_b    = $urandom;
    if (hash_address_a == hash_address_b) begin
      hash_write_a = 1'b0;
      hash_write_b = 1'b0;
    end
  end

  always @(posedge clk) begin
    if (hash_write_a) hash_written[hash_address_a] <= 1'b1;
    if (hash_write_b) hash_written[hash_address_b] <= 1'b1;
    hash_read_a_valid <= !hash_write_a && hash_written[hash_address_a];
    hash_read_b_valid <= !hash_write_b && hash_written[hash_address_b];
    hash_last_a_valid <= hash_read_a_valid;
    hash_last_b_valid <= hash_read_b_valid;
  end

  initial begin
    $display("block RAM check: RTL memories against the synthesized netlists");
    #20000;
    $display("t=%0t %0d reads compared, %0d differ", $time, compared, mismatches);
    if (compared > 1000) begin
      passed++;
      $display("PASS: more than 1000 reads compared");
    end else begin
      failed++;
      $display("FAIL: only %0d reads compared", compared);
    end
    if (mismatches == 0) passed++;
    else failed++;
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "block RAM model differs from the RTL");
    $finish;
  end

endmodule

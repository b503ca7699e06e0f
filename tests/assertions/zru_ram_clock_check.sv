// RAM clock gate check
module zru_ram_clock_check (
  input logic clk,
  input logic ren,
  input logic wen,
  input logic read_clk,
  input logic write_clk
);

  localparam int REPORT_LIMIT = 3;

  // count gated edges between two falling edges of clk
  int read_rises = 0;
  int write_rises = 0;

  always @(posedge read_clk) begin
    read_rises++;
  end

  always @(posedge write_clk) begin
    write_rises++;
  end

  int read_cycles = 0;
  int read_edges = 0;
  int write_cycles = 0;
  int write_edges = 0;
  int failures = 0;
  logic read_enable = 1'bx;
  logic write_enable = 1'bx;
  bit read_started = 1'b0;
  bit write_started = 1'b0;

  function automatic void report(string gate, logic enable, int rises);
    failures++;
    if (failures <= REPORT_LIMIT) begin
      $error("ram clock check %m: %s clock rose %0d times at the end of a cycle with its enable %b", gate, rises,
             enable);
    end
  endfunction

  // The enables are register outputs, so the value in the low phase is the
  // one that the gate latches for the next rising edge. Each cycle is judged
  // at the next falling edge, once its ending rising edge has passed.
  always @(negedge clk) begin
    if (read_started) begin
      read_cycles++;
      read_edges += read_rises;
      if ($isunknown(read_enable) || read_rises != int'(read_enable === 1'b1)) begin
        report("read", read_enable, read_rises);
      end
    end
    if (write_started) begin
      write_cycles++;
      write_edges += write_rises;
      if ($isunknown(write_enable) || write_rises != int'(write_enable === 1'b1)) begin
        report("write", write_enable, write_rises);
      end
    end

    // take this cycle's enables, checked from the first known one on
    read_enable = ren;
    write_enable = wen;
    read_started = read_started || !$isunknown(ren);
    write_started = write_started || !$isunknown(wen);
    read_rises = 0;
    write_rises = 0;
  end

  final begin
    $display("ASSERT ram %m read_cycles %0d read_edges %0d write_cycles %0d write_edges %0d failed %0d", read_cycles,
             read_edges, write_cycles, write_edges, failures);
  end

endmodule

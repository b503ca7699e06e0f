// Ring node request check
module zru_request_check (
  input logic ring_clk,
  input logic ring_rst_n,
  input logic write_zcfg,
  input logic core_ready,
  input logic ready_seen,
  input logic toggle
);

  localparam int REPORT_LIMIT = 3;

  // Count the causes that allow a request: the ring reset, each ZCFG write
  // and each rise of the core's ready. Writes that arrive while a request is
  // in flight share the next one, so the causes may outnumber the requests
  // but never the other way round.
  int causes = 0;
  int requests = 0;
  int failures = 0;
  int owed = 0;
  string scope = $sformatf("%m");

  always_ff @(posedge ring_clk) begin
    if (ring_rst_n !== 1'b1) begin
      owed <= 1;
    end else begin
      if (toggle === 1'b1) begin
        requests <= requests + 1;
        if (owed == 0 && write_zcfg !== 1'b1 && !(core_ready === 1'b1 && ready_seen === 1'b0)) begin
          failures <= failures + 1;
          if (failures < REPORT_LIMIT) begin
            $error("request check %s: request raised with no ZCFG write, core ready or ring reset since the last one",
                   scope);
          end
        end
        owed <= 0;
      end else if (write_zcfg === 1'b1 || (core_ready === 1'b1 && ready_seen === 1'b0)) begin
        owed <= owed + 1;
      end
      if (write_zcfg === 1'b1 || (core_ready === 1'b1 && ready_seen === 1'b0)) begin
        causes <= causes + 1;
      end
    end
  end

  final begin
    $display("ASSERT request %s causes %0d requests %0d failed %0d", scope, causes, requests, failures);
  end

endmodule

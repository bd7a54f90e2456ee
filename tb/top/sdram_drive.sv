// Command script player that exercises the SDRAM model's checks on its own.
`timescale 1ps / 1fs
module sdram_drive;
  localparam realtime PERIOD = 7500.0;

  logic        sdram_clk = 1'b0;
  logic [12:0] sdram_a = '0;
  logic [1:0]  sdram_ba = '0;
  logic        sdram_ras_n = 1'b1;
  logic        sdram_cas_n = 1'b1;
  logic        sdram_we_n = 1'b1;
  logic [31:0] dq_out = '0;
  logic        dq_drive = 1'b0;
  wire  [31:0] sdram_dq;

  assign sdram_dq = dq_drive ? dq_out : 32'bz;

  sdram_model memory (
    .sdram_clk, .sdram_a, .sdram_ba, .sdram_ras_n, .sdram_cas_n, .sdram_we_n, .sdram_dq
  );

  always #(PERIOD / 2.0) sdram_clk = ~sdram_clk;

  // READ CAPTURE
  // Data is taken at the CAS latency edge, or later by +capture_ps to show a
  // capture outside the data window.
  realtime     capture_delay = 0.0;
  longint      edges = 0;
  longint      due [$];
  logic [31:0] expected [$];
  int          mismatches = 0;
  int          captured = 0;

  always @(posedge sdram_clk) begin
    edges++;
    if (due.size() != 0 && due[0] == edges) begin
      logic [31:0] want;
      want = expected.pop_front();
      void'(due.pop_front());
      #(capture_delay);
      captured++;
      if (sdram_dq !== want) begin
        mismatches++;
        if (mismatches <= 5)
          $display("drive: read data %08x, expected %08x at edge %0d", sdram_dq, want, edges);
      end
    end
  end

  // SCRIPT
  // One command a line, issued half a cycle before the edge that samples it:
  //   NOP n | ACT bank row | RD bank column data | WR bank column data
  //   PRE bank | PREA | REF | MRS value | RDA and WRA with auto precharge
  task automatic issue(logic [2:0] command, logic [1:0] bank, logic [12:0] address);
    @(negedge sdram_clk);
    {sdram_ras_n, sdram_cas_n, sdram_we_n} = command;
    sdram_ba = bank;
    sdram_a = address;
  endtask

  initial begin
    string path, op;
    int    fd, bank, count;
    logic [31:0] value, data;

    if (!$value$plusargs("capture_ps=%f", capture_delay)) capture_delay = 0.0;
    if (!$value$plusargs("script=%s", path)) $fatal(1, "no +script");
    fd = $fopen(path, "r");
    if (fd == 0) $fatal(1, "cannot open %s", path);

    while ($fscanf(fd, "%s", op) == 1) begin
      bank = 0;
      value = 0;
      data = 0;
      case (op)
        "NOP": begin
          void'($fscanf(fd, "%d", count));
          issue(3'b111, 2'd0, 13'd0);
          dq_drive = 1'b0;
          repeat (count - 1) @(negedge sdram_clk);
        end
        "ACT": begin
          void'($fscanf(fd, "%d %h", bank, value));
          issue(3'b011, 2'(bank), 13'(value));
        end
        "RD", "RDA": begin
          void'($fscanf(fd, "%d %h %h", bank, value, data));
          issue(3'b101, 2'(bank), 13'(value) | (op == "RDA" ? 13'h400 : 13'h0));
          due.push_back(edges + 4);
          expected.push_back(data);
        end
        "WR", "WRA": begin
          void'($fscanf(fd, "%d %h %h", bank, value, data));
          issue(3'b100, 2'(bank), 13'(value) | (op == "WRA" ? 13'h400 : 13'h0));
          dq_out = data;
          dq_drive = 1'b1;
        end
        "PRE": begin
          void'($fscanf(fd, "%d", bank));
          issue(3'b010, 2'(bank), 13'h000);
        end
        "PREA": issue(3'b010, 2'd0, 13'h400);
        "REF":  issue(3'b001, 2'd0, 13'h000);
        "MRS": begin
          void'($fscanf(fd, "%h", value));
          issue(3'b000, 2'd0, 13'(value));
        end
        default: $fatal(1, "unknown script command %s", op);
      endcase
      if (op != "NOP" && op != "WR" && op != "WRA") dq_drive = 1'b0;
    end
    $fclose(fd);

    issue(3'b111, 2'd0, 13'd0);
    dq_drive = 1'b0;
    repeat (8) @(negedge sdram_clk);
    memory.final_checks();
    $display("drive: %0d commands, %0d reads captured, %0d mismatches, %0d model errors",
             memory.reads + memory.writes + memory.refreshes + memory.activates, captured,
             mismatches, memory.errors);
    $finish;
  end
endmodule

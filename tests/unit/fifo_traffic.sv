// Random traffic and scoreboard for one asynchronous FIFO
module fifo_traffic #(
  parameter int WIDTH = 26,
  parameter int SEED = 1
) (
  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             write_ready,
  output logic             write_enable,
  output logic [WIDTH-1:0] write_data,
  input  logic             read_clk,
  input  logic             read_rst_n,
  input  logic             read_valid,
  input  logic [WIDTH-1:0] read_data,
  output logic             read_enable,
  input  int               write_percent,
  input  int               read_percent,
  input  real              latency_limit_ns
);

  logic [WIDTH-1:0] expected [$];
  realtime          written_at [$];
  bit               written_empty [$];
  int               sequence_number = 0;
  int               words_written = 0;
  int               words_read = 0;
  int               errors = 0;
  realtime          worst_latency = 0;
  bit               head_seen = 1'b0;
  int               write_seed = SEED;
  int               read_seed = SEED + 7919;

  initial begin
    write_enable = 1'b0;
    write_data = '0;
    read_enable = 1'b0;
  end

  // Stimulus on falling edges
  always @(negedge write_clk) begin
    write_enable <= ($unsigned($random(write_seed)) % 100) < write_percent;
    write_data <= WIDTH'({$random(write_seed), 16'(sequence_number)});
  end

  always @(negedge read_clk) begin
    read_enable <= ($unsigned($random(read_seed)) % 100) < read_percent;
  end

  // Content is lost when either side resets
  always @(negedge write_rst_n or negedge read_rst_n) begin
    expected.delete();
    written_at.delete();
    written_empty.delete();
    head_seen = 1'b0;
  end

  // Writes
  always @(posedge write_clk) begin
    if (write_ready && !(write_rst_n && read_rst_n)) begin
      $display("ERROR %m: write_ready while a side is in reset at %0t", $realtime);
      errors++;
    end
    if (write_enable && write_ready) begin
      written_empty.push_back(expected.size() == 0);
      expected.push_back(write_data);
      written_at.push_back($realtime);
      sequence_number++;
      words_written++;
    end
  end

  // Reads
  always @(posedge read_clk) begin
    if (read_valid && !(write_rst_n && read_rst_n)) begin
      $display("ERROR %m: read_valid while a side is in reset at %0t", $realtime);
      errors++;
    end
    if (read_valid && expected.size() == 0) begin
      $display("ERROR %m: read_valid with nothing written at %0t", $realtime);
      errors++;
    end
    if (expected.size() != 0 && !head_seen) begin
      if (read_valid) begin
        head_seen = 1'b1;
        if (written_empty[0] && ($realtime - written_at[0]) > worst_latency) begin
          worst_latency = $realtime - written_at[0];
        end
      end else if (latency_limit_ns > 0 && written_empty[0] && ($realtime - written_at[0]) > latency_limit_ns) begin
        $display("ERROR %m: word written at %0t still not readable at %0t", written_at[0], $realtime);
        errors++;
        head_seen = 1'b1;
      end
    end
    if (read_valid && read_enable && expected.size() != 0) begin
      if (read_data !== expected[0]) begin
        $display("ERROR %m: read %h, expected %h at %0t", read_data, expected[0], $realtime);
        errors++;
      end
      void'(expected.pop_front());
      void'(written_at.pop_front());
      void'(written_empty.pop_front());
      head_seen = 1'b0;
      words_read++;
    end
  end

endmodule

// Channel record store: four carrier banks of two macros, 64 + 32 bits per record.
// A preamble carrier writes its record on its issue slot and a data carrier reads its record
// there. Each wrapper registers its macro's output at the pins. In the following cycle banks 0/1
// and 2/3 are muxed in their memory bands, the bands are muxed in the center and the record is
// registered there, three cycles after the request. The noise scales need the record that early.
module chan_store (
  input  logic        clk,
  input  logic        rst_n,

  // Issue
  input  logic        issue_valid,
  input  logic        issue_preamble,
  input  logic [10:0] issue_carrier,
  input  logic [95:0] issue_record,

  // Record of a data carrier, three cycles after issue
  output logic [95:0] record,

  // Host port, only used while the datapath is idle
  input  logic        host_start,
  input  logic        host_write,
  input  logic [10:0] host_index,
  input  logic [95:0] host_write_data,
  output logic        host_done,

  // Memory BIST
  input  logic        bist_enable,
  input  logic        bist_select,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [8:0]  bist_address,
  input  logic [63:0] bist_data,
  output logic [7:0][63:0] bist_read_data
);

  // Request
  logic        request;
  logic        request_write;
  logic [10:0] request_carrier;
  logic [95:0] request_data;

  always_comb begin
    if (issue_valid) begin
      request = 1'b1;
      request_write = issue_preamble;
      request_carrier = issue_carrier;
      request_data = issue_record;
    end else begin
      request = host_start;
      request_write = host_write;
      request_carrier = host_index;
      request_data = host_write_data;
    end
  end

  // Banks by carrier[10:9]
  logic [3:0][63:0] bank_a_data;
  logic [3:0][63:0] bank_b_data;

  sram_512x64 u_bank0_a (
    .clk(clk),
    .enable(request && request_carrier[10:9] == 2'd0),
    .write(request_write),
    .address(request_carrier[8:0]),
    .write_data(request_data[63:0]),
    .write_mask({64{1'b1}}),
    .read_data(bank_a_data[0]),
    .bist_enable(bist_enable),
    .bist_select(bist_select),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_address(bist_address),
    .bist_data(bist_data),
    .bist_read_data(bist_read_data[0])
  );

  sram_512x64 u_bank0_b (
    .clk(clk),
    .enable(request && request_carrier[10:9] == 2'd0),
    .write(request_write),
    .address(request_carrier[8:0]),
    .write_data({32'd0, request_data[95:64]}),
    .write_mask({64{1'b1}}),
    .read_data(bank_b_data[0]),
    .bist_enable(bist_enable),
    .bist_select(bist_select),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_address(bist_address),
    .bist_data(bist_data),
    .bist_read_data(bist_read_data[1])
  );

  sram_512x64 u_bank1_a (
    .clk(clk),
    .enable(request && request_carrier[10:9] == 2'd1),
    .write(request_write),
    .address(request_carrier[8:0]),
    .write_data(request_data[63:0]),
    .write_mask({64{1'b1}}),
    .read_data(bank_a_data[1]),
    .bist_enable(bist_enable),
    .bist_select(bist_select),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_address(bist_address),
    .bist_data(bist_data),
    .bist_read_data(bist_read_data[2])
  );

  sram_512x64 u_bank1_b (
    .clk(clk),
    .enable(request && request_carrier[10:9] == 2'd1),
    .write(request_write),
    .address(request_carrier[8:0]),
    .write_data({32'd0, request_data[95:64]}),
    .write_mask({64{1'b1}}),
    .read_data(bank_b_data[1]),
    .bist_enable(bist_enable),
    .bist_select(bist_select),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_address(bist_address),
    .bist_data(bist_data),
    .bist_read_data(bist_read_data[3])
  );

  sram_512x64 u_bank2_a (
    .clk(clk),
    .enable(request && request_carrier[10:9] == 2'd2),
    .write(request_write),
    .address(request_carrier[8:0]),
    .write_data(request_data[63:0]),
    .write_mask({64{1'b1}}),
    .read_data(bank_a_data[2]),
    .bist_enable(bist_enable),
    .bist_select(bist_select),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_address(bist_address),
    .bist_data(bist_data),
    .bist_read_data(bist_read_data[4])
  );

  sram_512x64 u_bank2_b (
    .clk(clk),
    .enable(request && request_carrier[10:9] == 2'd2),
    .write(request_write),
    .address(request_carrier[8:0]),
    .write_data({32'd0, request_data[95:64]}),
    .write_mask({64{1'b1}}),
    .read_data(bank_b_data[2]),
    .bist_enable(bist_enable),
    .bist_select(bist_select),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_address(bist_address),
    .bist_data(bist_data),
    .bist_read_data(bist_read_data[5])
  );

  sram_512x64 u_bank3_a (
    .clk(clk),
    .enable(request && request_carrier[10:9] == 2'd3),
    .write(request_write),
    .address(request_carrier[8:0]),
    .write_data(request_data[63:0]),
    .write_mask({64{1'b1}}),
    .read_data(bank_a_data[3]),
    .bist_enable(bist_enable),
    .bist_select(bist_select),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_address(bist_address),
    .bist_data(bist_data),
    .bist_read_data(bist_read_data[6])
  );

  sram_512x64 u_bank3_b (
    .clk(clk),
    .enable(request && request_carrier[10:9] == 2'd3),
    .write(request_write),
    .address(request_carrier[8:0]),
    .write_data({32'd0, request_data[95:64]}),
    .write_mask({64{1'b1}}),
    .read_data(bank_b_data[3]),
    .bist_enable(bist_enable),
    .bist_select(bist_select),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_address(bist_address),
    .bist_data(bist_data),
    .bist_read_data(bist_read_data[7])
  );

  // Host access and bank tracking
  logic [1:0] bank_1;
  logic [1:0] bank_2;
  logic       host_1;
  logic       host_2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_1 <= 1'b0;
      host_2 <= 1'b0;
      host_done <= 1'b0;
    end else begin
      host_1 <= !issue_valid && host_start;
      host_2 <= host_1;
      host_done <= host_2;
    end
  end

  always_ff @(posedge clk) begin
    bank_1 <= request_carrier[10:9];
    bank_2 <= bank_1;
  end

  // Bank mux in each memory band, then between the bands
  logic [95:0] north;
  logic [95:0] south;

  assign north = bank_2[0] ? {bank_b_data[1][31:0], bank_a_data[1]} : {bank_b_data[0][31:0], bank_a_data[0]};
  assign south = bank_2[0] ? {bank_b_data[3][31:0], bank_a_data[3]} : {bank_b_data[2][31:0], bank_a_data[2]};

  always_ff @(posedge clk) begin
    record <= bank_2[1] ? south : north;
  end

endmodule

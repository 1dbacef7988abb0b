// Bin store with four register files, one per slot modulo 4, each with a
// one-entry write buffer. Each port writes its buffer first, then the older of
// the two lanes' writes, and the other write goes to the buffer. When the
// buffer is full and both writes want one file, the younger write stays in its
// lane's write register, and txc_bin stalls that lane.
module txc_bin_store
  import txc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic [1:0]              wr_valid,
  input  logic [1:0][3:0]         wr_file,
  input  logic [1:0][6:0]         wr_row,
  input  logic [1:0][ENTRY_W-1:0] wr_data,
  output logic [1:0]              wr_hold,
  output logic [3:0]              wbuf_valid,
  output logic [3:0][6:0]         wbuf_row,

  input  logic [3:0]              rd_enable,
  input  logic [3:0][6:0]         rd_row,
  output logic [3:0][ENTRY_W-1:0] rd_data
);

  // Entry bits above 45 are zero and are not buffered.
  localparam int USED_W = 46;

  // Lane 1 goes first when its write was held in the last cycle.
  logic                    lane1_first;
  logic [3:0][1:0]         file_hold;
  logic [1:0][6:0]         first_row;
  logic [1:0][ENTRY_W-1:0] first_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane1_first <= 1'b0;
    end else begin
      lane1_first <= wr_hold[1];
    end
  end

  assign first_row[0] = lane1_first ? wr_row[1] : wr_row[0];
  assign first_row[1] = lane1_first ? wr_row[0] : wr_row[1];
  assign first_data[0] = lane1_first ? wr_data[1] : wr_data[0];
  assign first_data[1] = lane1_first ? wr_data[0] : wr_data[1];

  for (genvar file = 0; file < 4; file++) begin : g_file

    logic               new0;
    logic               new1;
    logic               first_new;
    logic               second_new;
    logic               write_enable;
    logic [6:0]         write_row;
    logic [ENTRY_W-1:0] write_data;
    logic               buffer_load;
    logic               second_hold;
    logic [6:0]         buffer_row_next;
    logic [USED_W-1:0]  buffer_data_next;
    logic [USED_W-1:0]  buffer_data;

    assign new0 = wr_valid[0] & wr_file[0][file];
    assign new1 = wr_valid[1] & wr_file[1][file];
    assign first_new = lane1_first ? new1 : new0;
    assign second_new = lane1_first ? new0 : new1;

    // write order is buffer, first lane, second lane
    always_comb begin
      write_enable = 1'b1;
      buffer_load = 1'b0;
      second_hold = 1'b0;
      buffer_row_next = first_row[1];
      buffer_data_next = first_data[1][USED_W-1:0];
      if (wbuf_valid[file]) begin
        write_row = wbuf_row[file];
        write_data = {{(ENTRY_W - USED_W){1'b0}}, buffer_data};
        buffer_load = first_new | second_new;
        second_hold = first_new & second_new;
        if (first_new) begin
          buffer_row_next = first_row[0];
          buffer_data_next = first_data[0][USED_W-1:0];
        end
      end else if (first_new) begin
        write_row = first_row[0];
        write_data = first_data[0];
        buffer_load = second_new;
      end else begin
        write_enable = second_new;
        write_row = first_row[1];
        write_data = first_data[1];
      end
    end

    assign file_hold[file][0] = second_hold & lane1_first;
    assign file_hold[file][1] = second_hold & ~lane1_first;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        wbuf_valid[file] <= 1'b0;
      end else begin
        wbuf_valid[file] <= buffer_load;
      end
    end

    always_ff @(posedge clk) begin
      if (buffer_load) begin
        wbuf_row[file] <= buffer_row_next;
        buffer_data <= buffer_data_next;
      end
    end

    txc_sram_bin u_file (
      .clk          (clk),
      .read_enable  (rd_enable[file]),
      .read_addr    (rd_row[file]),
      .read_data    (rd_data[file]),
      .write_enable (write_enable),
      .write_addr   (write_row),
      .write_data   (write_data)
    );

  end

  assign wr_hold = file_hold[0] | file_hold[1] | file_hold[2] | file_hold[3];

  // checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(wr_hold[0] && wr_hold[1]) || (wr_file[0] != wr_file[1]));
    end
  end

endmodule

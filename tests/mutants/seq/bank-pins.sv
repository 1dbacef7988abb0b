// A bank against its pin contract, every input free and the SRAM read data free
module scope_core
  import txc_pkg::*;
(
  input  logic          global_clock,
  input  logic          clk,
  input  logic [4095:0] free,
  output logic          assumed,
  output logic [63:0]   checked
);

  // bank inputs
  logic                 rst_n;
  logic                 flush_valid;
  logic [LINE_W-1:0]    flush_line;
  logic [ENTRY_W-1:0]   flush_entry;
  logic                 fill_valid;
  logic [FILL_W-1:0]    fill_data;
  logic                 rsp_credit;
  logic                 inval_req;
  logic                 scan_en;
  logic [3:0]           scan_in;

  assign {scan_in, scan_en, inval_req, rsp_credit, fill_data, fill_valid, flush_entry, flush_line, flush_valid,
          rst_n} = free[613:0];

  logic                  flush_credit;
  logic                  miss_valid;
  logic [LINE_W-1:0]     miss_line;
  logic                  rsp_valid;
  logic [BANK_RSP_W-1:0] rsp_data;
  logic                  inval_done;
  logic                  busy;
  logic [3:0]            scan_out;

  txc_bank u_bank (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .flush_valid  (flush_valid),
    .flush_line   (flush_line),
    .flush_entry  (flush_entry),
    .flush_credit (flush_credit),
    .miss_valid   (miss_valid),
    .miss_line    (miss_line),
    .fill_valid   (fill_valid),
    .fill_data    (fill_data),
    .rsp_valid    (rsp_valid),
    .rsp_data     (rsp_data),
    .rsp_credit   (rsp_credit),
    .inval_req    (inval_req),
    .inval_done   (inval_done),
    .busy         (busy)
  );

  logic       reset_seen;
  logic [3:0] credits;
  logic       holds;

  bank_pin_monitor u_monitor (
    .clk        (clk),
    .rst_n      (rst_n),
    .rsp_valid  (rsp_valid),
    .rsp_credit (rsp_credit),
    .busy       (busy),
    .reset_seen (reset_seen),
    .credits    (credits),
    .holds      (holds)
  );

  // The monitor's count bounds the output queue's credits, the credit in the
  // port register and the response on the pins.
  logic [3:0] bank_credits;

  assign bank_credits = 4'(u_bank.u_out_queue.credits) + 4'(u_bank.port_rsp_credit) + 4'(rsp_valid);

  assign assumed = 1'b1;
  assign checked = {
    61'h1fffffffffffffff,
    holds,
    !reset_seen || bank_credits <= credits,
    !reset_seen || u_monitor.port_reset_n == u_bank.bank_rst_n
  };

endmodule

module alf_regs (
  input  logic         fabric_clk,
  input  logic         core_clk,
  input  logic         core_rst_n_raw,
  input  logic         core_rst_n,
  input  logic         scan_mode,
  input  logic         ahb_hresetn,
  input  logic         ahb_hsel,
  input  logic [15:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,
  output logic [9:0]   cfg_width8_m1,
  output logic [9:0]   cfg_height8_m1,
  output logic [1:0]   cfg_ctu_size,
  output logic [29:0]  cfg_virtual_columns,
  output logic [29:0]  cfg_virtual_rows,
  output logic         run,
  output logic         coef_wr_valid,
  output logic [7:0]   coef_wr_addr,
  output logic [127:0] coef_wr_data,
  output logic         coef_wr_bank,
  output logic         bank_active,
  output logic         bank_for_picture,
  input  logic         picture_start,
  input  logic [1:0]   bank_inflight,
  input  logic         rule_break,
  input  logic [2:0]   drops
);

  logic         core_running;
  logic         core_request_clear_n;
  logic         request;
  logic         request_sync;
  logic         request_coef;
  logic         request_write;
  logic [7:0]   request_address;
  logic [127:0] request_data;
  logic         acknowledge;
  logic         acknowledge_sync;
  logic         response_error;
  logic [31:0]  response_data;

  // The slave's view of the core reset changes only at fabric_clk edges. The request is cleared with
  // the pin, so that a request launched after the pin fell, and before the view shows it, never
  // reaches the core.
  alf_reset_sync u_core_running_sync (
    .clk         (fabric_clk),
    .rst_n_in    (core_rst_n_raw),
    .scan_mode   (scan_mode),
    .rst_n_clear (core_request_clear_n),
    .rst_n_out   (core_running)
  );

  // handshake crossings

  alf_sync u_request_sync (
    .clk (core_clk),
    .d   (request),
    .q   (request_sync)
  );

  alf_sync u_acknowledge_sync (
    .clk (fabric_clk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  alf_ahb_slave u_slave (
    .fabric_clk      (fabric_clk),
    .ahb_hresetn     (ahb_hresetn),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hresp       (ahb_hresp),
    .core_running    (core_running),
    .request_clear_n (core_request_clear_n),
    .request         (request),
    .request_coef    (request_coef),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .acknowledge     (acknowledge_sync),
    .response_error  (response_error),
    .response_data   (response_data)
  );

  alf_regs_core u_core (
    .clk                 (core_clk),
    .rst_n               (core_rst_n),
    .request             (request_sync),
    .request_coef        (request_coef),
    .request_write       (request_write),
    .request_address     (request_address),
    .request_data        (request_data),
    .acknowledge         (acknowledge),
    .response_error      (response_error),
    .response_data       (response_data),
    .cfg_width8_m1       (cfg_width8_m1),
    .cfg_height8_m1      (cfg_height8_m1),
    .cfg_ctu_size        (cfg_ctu_size),
    .cfg_virtual_columns (cfg_virtual_columns),
    .cfg_virtual_rows    (cfg_virtual_rows),
    .run                 (run),
    .coef_wr_valid       (coef_wr_valid),
    .coef_wr_addr        (coef_wr_addr),
    .coef_wr_data        (coef_wr_data),
    .coef_wr_bank        (coef_wr_bank),
    .bank_active         (bank_active),
    .bank_for_picture    (bank_for_picture),
    .picture_start       (picture_start),
    .bank_inflight       (bank_inflight),
    .rule_break          (rule_break),
    .drops               (drops)
  );

endmodule

// ==============================================================
// zbsy_port_record.sv
// Output ports of zonda_bsy, one line per clock edge
// ==============================================================

module zbsy_port_record (
  input logic         clk,
  input logic         ring_clk,
  input logic [255:0] thru_out_tdata,
  input logic         thru_out_tvalid,
  input logic [39:0]  sym_tdata,
  input logic         sym_tvalid,
  input logic         sym_tlast,
  input logic [7:0]   sym_tuser,
  input logic [7:0]   ring_out_data,
  input logic         ring_out_valid,
  input logic [15:0]  scan_out
);

  string       record_file;
  int          record_fd   = 0;
  longint      clk_edges   = 0;
  longint      ring_edges  = 0;

  // ------------------------------------------------------------
  // Record file and port list
  // ------------------------------------------------------------

  initial begin
    if ($value$plusargs("port_record=%s", record_file)) begin
      record_fd = $fopen(record_file, "w");
      if (record_fd == 0) $fatal(1, "port record: cannot open %s", record_file);
      $fdisplay(record_fd, "ports c sym_tdata:40 sym_tvalid:1 sym_tlast:1 sym_tuser:8 thru_out_tdata:256 thru_out_tvalid:1 scan_out:16");
      $fdisplay(record_fd, "ports r ring_out_data:8 ring_out_valid:1");
    end
  end

  // ------------------------------------------------------------
  // Values at each rising edge
  // ------------------------------------------------------------

  always @(posedge clk) begin
    if (record_fd != 0) begin
      $fdisplay(record_fd, "c %h %h %h %h %h %h %h", sym_tdata, sym_tvalid, sym_tlast, sym_tuser,
                thru_out_tdata, thru_out_tvalid, scan_out);
      clk_edges <= clk_edges + 1;
    end
  end

  always @(posedge ring_clk) begin
    if (record_fd != 0) begin
      $fdisplay(record_fd, "r %h %h", ring_out_data, ring_out_valid);
      ring_edges <= ring_edges + 1;
    end
  end

  // A record without this line was cut off before the end of the run
  final begin
    if (record_fd != 0) begin
      $fdisplay(record_fd, "end %0d %0d", clk_edges, ring_edges);
      $fclose(record_fd);
    end
  end

endmodule

bind zonda_bsy zbsy_port_record u_port_record (
  .clk             (clk),
  .ring_clk        (ring_clk),
  .thru_out_tdata  (thru_out_tdata),
  .thru_out_tvalid (thru_out_tvalid),
  .sym_tdata       (sym_tdata),
  .sym_tvalid      (sym_tvalid),
  .sym_tlast       (sym_tlast),
  .sym_tuser       (sym_tuser),
  .ring_out_data   (ring_out_data),
  .ring_out_valid  (ring_out_valid),
  .scan_out        (scan_out)
);

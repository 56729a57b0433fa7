// Four-phase request and acknowledge bridge from hclk to the cclk register file.
module reg_bridge (
  // HCLK SIDE
  input  logic        hclk,
  input  logic        hrst_n,
  input  logic        acc_req,
  input  logic        acc_write,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] acc_addr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0] acc_wdata,
  input  logic        acc_abort,
  output logic        acc_done,
  output logic [31:0] acc_rdata,
  output logic        acc_error,

  // CCLK SIDE
  input  logic        clk,
  input  logic        rst_n,
  output logic        bus_valid,
  output logic        bus_write,
  output logic [11:0] bus_addr,
  output logic [31:0] bus_wdata,
  input  logic        bus_done,
  input  logic [31:0] bus_rdata,
  input  logic        bus_error,

  // TEST
  input  logic        test_mode
);

  logic        request_q;
  logic        acknowledge_q;
  logic        taken_q;
  logic        write_q;
  logic [11:2] address_q;
  logic [31:0] write_data_q;

  logic request_seen;
  logic request_known;
  logic acknowledge_seen;
  logic acknowledge_known;
  logic launch;

  // ACKNOWLEDGE INTO HCLK
  // Not reset, so that an acknowledge still in flight at an hclk reset is seen and waited out
  sync_2ff #(.WIDTH(1)) u_acknowledge_sync_2ff (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (acknowledge_q),
    .q     (acknowledge_seen)
  );

  // The scan load leaves the synchronizer unknown, so in test the acknowledge reads low and the
  // payload's clock gates take their enable from scan flops alone.
  assign acknowledge_known = acknowledge_seen & ~test_mode;

  // REQUEST
  // A request is raised only once the acknowledge of the previous one has been seen low
  assign launch = acc_req & ~acc_abort & ~request_q & ~acknowledge_known;
  assign acc_done = request_q & acknowledge_known;

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      request_q <= 1'b0;
    end else begin
      request_q <= launch | (request_q & ~acknowledge_known & ~acc_abort);
    end
  end

  // PAYLOAD
  // Not reset, and loaded only at a launch, so it holds while the cclk side may still read it
  always_ff @(posedge hclk) begin
    if (launch) begin
      address_q <= acc_addr[11:2];
      write_q <= acc_write;
      write_data_q <= acc_wdata;
    end
  end

  assign bus_write = write_q;
  assign bus_addr = {address_q, 2'b00};
  assign bus_wdata = write_data_q;

  // REQUEST INTO CCLK
  sync_2ff #(.WIDTH(1)) u_request_sync_2ff (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request_q),
    .q     (request_seen)
  );

  // In test the request reads high, so that bus_valid follows taken_q and the register file's
  // clock gates see an access or none as the scan load sets it.
  assign request_known = request_seen | test_mode;

  // CCLK HANDSHAKE
  // The acknowledge rises only while the request is still up, so a request dropped by an hclk
  // reset completes in the register file without an acknowledge.
  assign bus_valid = request_known & ~taken_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken_q <= 1'b0;
      acknowledge_q <= 1'b0;
    end else begin
      taken_q <= request_known;
      acknowledge_q <= request_known & (acknowledge_q | bus_done);
    end
  end

  // RESPONSE
  // The register file holds its response from bus_done until its next access
  assign acc_rdata = bus_rdata;
  assign acc_error = bus_error;

endmodule

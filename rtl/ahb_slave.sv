// AHB-Lite slave that hands word accesses to the register bridge.
module ahb_slave (
  input  logic        hclk,
  input  logic        hrst_n,
  input  logic        core_in_reset,

  // AHB-LITE
  input  logic        hsel,
  input  logic [11:0] haddr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]  htrans,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,

  // BRIDGE REQUEST
  output logic        acc_req,
  output logic        acc_write,
  output logic [11:0] acc_addr,
  output logic [31:0] acc_wdata,
  input  logic        acc_done,
  input  logic [31:0] acc_rdata,
  input  logic        acc_error,
  output logic        acc_abort
);

  logic        ready_q;      // hreadyout
  logic        error_q;      // hresp
  logic        pending_q;    // access in the bridge
  logic        held_q;       // transfer taken while the reset was still seen
  logic        reset_seen_q; // reset seen at the previous edge
  logic        write_q;
  logic [11:2] address_q;
  logic [31:0] read_data_q;

  logic transfer;
  logic accept;
  logic refused;
  logic failed;
  logic read_returned;

  // ADDRESS PHASE
  assign transfer = hsel & hready & htrans[1];
  assign accept = ready_q & transfer & (hrst_n | reset_seen_q);
  assign refused = (hsize != 3'b010) | (haddr[1:0] != 2'b00);

  // A pending access ends with ERROR while the core is in reset or when the register file
  // refuses it. An access that starts during the core reset therefore ends in its first cycle.
  assign failed = core_in_reset | acc_error;
  assign read_returned = acc_done & ~failed & ~write_q;

  // RESPONSE STATE
  // The reset synchronizer holds hrst_n low for two edges after hclk_rst_n is released, while
  // the master may already start a transfer. A transfer is therefore taken at any but the first
  // reset edge, and its state survives the next reset edge. Any other state is cleared at every
  // reset edge, which is safe because the master drives IDLE while hclk_rst_n is low.
  always_ff @(posedge hclk) begin
    reset_seen_q <= ~hrst_n;
    held_q <= ~hrst_n & accept;
  end

  always_ff @(posedge hclk) begin
    if (accept) begin
      pending_q <= ~refused;
      ready_q <= 1'b0;
      error_q <= refused;
    end else if (!hrst_n && !held_q) begin
      ready_q <= 1'b1;
      error_q <= 1'b0;
      pending_q <= 1'b0;
    end else if (pending_q) begin
      if (acc_done | core_in_reset) begin
        pending_q <= 1'b0;
        ready_q <= ~failed;
        error_q <= failed;
      end
    end else if (!ready_q) begin
      ready_q <= 1'b1;
    end else begin
      error_q <= 1'b0;
    end
  end

  // TRANSFER ATTRIBUTES
  always_ff @(posedge hclk) begin
    if (accept) begin
      address_q <= haddr[11:2];
      write_q <= hwrite;
    end
  end

  // READ DATA
  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      read_data_q <= '0;
    end else begin
      read_data_q <= read_returned ? acc_rdata : '0;
    end
  end

  assign hreadyout = ready_q;
  assign hresp = error_q;
  assign hrdata = read_data_q;

  // BRIDGE REQUEST
  // Write data is taken straight from the bus, which holds it through the wait states
  assign acc_req = pending_q;
  assign acc_write = write_q;
  assign acc_addr = {address_q, 2'b00};
  assign acc_wdata = hwdata;
  assign acc_abort = pending_q & core_in_reset;

  // CHECKS
  always_ff @(posedge hclk) begin
    if (hrst_n) begin
      assert (!acc_done || pending_q);
    end
  end

endmodule

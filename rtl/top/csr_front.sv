// Register port front end

module csr_front (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        core_rst_n,
  input  logic        csr_req,
  input  logic        csr_write,
  input  logic [7:0]  csr_addr,
  input  logic [31:0] csr_wdata,
  output logic        csr_ack,
  output logic [31:0] csr_rdata,
  output logic        request,
  output logic        hold_write,
  output logic [7:0]  hold_addr,
  output logic [31:0] hold_wdata,
  input  logic        core_ack,
  input  logic [31:0] core_rdata
);

  logic up_rst_n;
  logic core_up;
  logic ack_seen;
  logic done;
  logic start;
  logic finish;

  // Synchronize the core reset and the acknowledge. The core reset resets
  // its synchronizer too, so that core_up falls as the core reset begins,
  // however short it is, and rises two reg_clk edges after both resets end.
  // No access then finishes on an acknowledge that the reset is wiping.
  assign up_rst_n = reg_rst_n && core_rst_n;

  sync_2ff #(.WIDTH(1)) u_sync_core (
    .clk      (reg_clk),
    .rst_n    (up_rst_n),
    .async_in (core_rst_n),
    .sync_out (core_up)
  );

  sync_2ff #(.WIDTH(1)) u_sync_ack (
    .clk      (reg_clk),
    .rst_n    (reg_rst_n),
    .async_in (core_ack),
    .sync_out (ack_seen)
  );

  // Start no request while the core still shows the old acknowledge. After a
  // register reset core_up stays low until ack_seen is valid again. An access
  // is done once csr_ack has been high at an edge, so that done and the
  // master agree when core_up falls close to the edge of finish.
  assign start  = csr_req && !done && !request && !ack_seen && core_up;
  assign finish = request && ack_seen && core_up;

  // track the request
  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      request <= 1'b0;
      done    <= 1'b0;
      csr_ack <= 1'b0;
    end else begin
      if (!core_up || finish) begin
        request <= 1'b0;
      end else if (start) begin
        request <= 1'b1;
      end

      if (!csr_req) begin
        done <= 1'b0;
      end else if (csr_ack) begin
        done <= 1'b1;
      end

      csr_ack <= csr_req && core_up && (done || csr_ack || finish);
    end
  end

  // Load the holding registers only as a request is raised, so that no reset
  // changes what the core is sampling.
  always_ff @(posedge reg_clk) begin
    if (start) begin
      hold_write <= csr_write;
      hold_addr  <= csr_addr;
      hold_wdata <= csr_wdata;
    end
  end

  // Take the read data with the acknowledge. The load leaves out core_up,
  // which may fall at any time: the core holds core_rdata through its reset.
  always_ff @(posedge reg_clk) begin
    if (request && ack_seen) begin
      csr_rdata <= core_rdata;
    end
  end

endmodule

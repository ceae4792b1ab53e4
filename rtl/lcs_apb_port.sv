module lcs_apb_port (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        core_ready,

  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        request,
  input  logic        acknowledge,
  output logic [9:0]  address,
  output logic        write,
  output logic [31:0] write_data,
  input  logic [31:0] read_data
);

  logic acknowledge_sync;
  logic start;
  logic refuse;

  // reset value 1 keeps the port from requesting until the real acknowledge is seen low
  lcs_sync #(
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  // transfer start
  assign start = apb_psel && !apb_pready && !request && core_ready && !acknowledge_sync;
  assign refuse = apb_psel && !apb_pready && !request && !core_ready;

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      request <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      if (request) begin
        if (acknowledge_sync || !core_ready) begin
          request <= 1'b0;
        end
        apb_pready <= acknowledge_sync || !core_ready;
        apb_pslverr <= !acknowledge_sync && !core_ready;
      end else begin
        if (start) begin
          request <= 1'b1;
        end
        apb_pready <= refuse;
        apb_pslverr <= refuse;
      end
    end
  end

  // captured transfer, no reset so that a reset never alters it
  always_ff @(posedge pclk) begin
    if (start) begin
      address <= apb_paddr[11:2];
      write <= apb_pwrite;
      write_data <= apb_pwdata;
    end
  end

  always_ff @(posedge pclk) begin
    if (request && acknowledge_sync) begin
      apb_prdata <= read_data;
    end
  end

  assert property (@(posedge pclk) disable iff (!presetn) !request || apb_psel)
    else $error("apb_psel fell during an open transfer");

endmodule

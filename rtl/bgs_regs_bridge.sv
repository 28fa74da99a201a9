// APB bridge, pclk side

module bgs_regs_bridge (
  input  logic pclk,
  input  logic apb_reset,

  // APB slave
  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,

  // crossing to the core
  input  logic core_in_reset,
  input  logic ack,
  output logic req,
  output logic [9:0] req_index,
  output logic req_write,
  output logic [31:0] req_wdata,
  input  logic [31:0] core_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT_ACK,
    DRAIN
  } state_t;

  state_t state;
  logic respond;
  logic launch;
  logic [31:0] prdata_q;
  logic pready_q;
  logic pslverr_q;

  // find an access still waiting for its response
  assign respond = apb_psel & !pready_q;

  // launch only after the core has dropped its acknowledge
  assign launch = respond & !core_in_reset & (state == IDLE) & !ack;

  // raise the request and answer the access
  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      state <= DRAIN;
      req <= 1'b0;
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
      prdata_q <= '0;
    end else begin
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
      prdata_q <= '0;
      case (state)
        IDLE: begin
          if (launch) begin
            req <= 1'b1;
            state <= WAIT_ACK;
          end
        end
        WAIT_ACK: begin
          if (core_in_reset) begin
            req <= 1'b0;
            state <= DRAIN;
          end else if (ack) begin
            req <= 1'b0;
            state <= DRAIN;
            pready_q <= 1'b1;
            if (!req_write) begin
              prdata_q <= core_rdata;
            end
          end
        end
        default: begin
          if (!ack) begin
            state <= IDLE;
          end
        end
      endcase

      // answer at once while the core is in reset
      if (respond && core_in_reset) begin
        pready_q <= 1'b1;
        pslverr_q <= 1'b1;
      end
    end
  end

  // hold the request, qualified by req
  always_ff @(posedge pclk) begin
    if (launch) begin
      req_index <= apb_paddr[11:2];
      req_write <= apb_pwrite;
      req_wdata <= apb_pwdata;
    end
  end

  assign apb_prdata = prdata_q;
  assign apb_pready = pready_q;
  assign apb_pslverr = pslverr_q;

  // check that a response falls in an access phase and never overlaps a request
  property response_in_access;
    @(posedge pclk) disable iff (apb_reset) pready_q |-> !req & (!apb_psel | apb_penable);
  endproperty
  assert property (response_in_access);

endmodule

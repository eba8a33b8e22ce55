// Host register port on clk_reg.
// The pins are registered, and a request raises a level that crosses into clk_core with
// the address and data held beside it. The core answers with a done level and held read
// data, and we raise reg_ack from the synchronized done. A new request waits until done
// is seen low, so a result left over from before a reset of this side is never taken.
// The core's ready level holds the handshake in reset while the core is in reset.
module reg_port (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        reset_pin_n,
  input  logic        test_mode,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        host_request,
  output logic        host_write,
  output logic [11:0] host_address,
  output logic [31:0] host_write_data,
  input  logic        host_done,
  input  logic [31:0] host_read_data,
  input  logic        core_ready
);

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_REQUEST,
    PORT_ACK
  } port_state_t;

  port_state_t state;

  // Pin registers
  logic        request_pin;
  logic        write_pin;
  logic [11:0] address_pin;
  logic [31:0] write_data_pin;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      request_pin <= 1'b0;
      write_pin <= 1'b0;
      address_pin <= '0;
      write_data_pin <= '0;
    end else begin
      request_pin <= reg_req;
      write_pin <= reg_we;
      address_pin <= reg_addr;
      write_data_pin <= reg_wdata;
    end
  end

  // Done level from the core
  logic done_sync;

  sync_cell u_done_sync (
    .clk      (clk),
    .reset_n  (reset_n),
    .data_in  (host_done),
    .data_out (done_sync)
  );

  // Core out of reset
  // core_ready clears both stages at the clk_core edge at which the core's reset takes effect,
  // and the handshake below is reset with them, so no stale done in the other synchronizer can
  // raise reg_ack while the core is in reset. The stages release two clk_reg edges after
  // core_ready rises. In test mode neither follows core_ready, which shifts as a scan flop.
  logic ready_clear_n;
  logic ready_sync;
  logic handshake_reset_n;

  assign ready_clear_n = core_ready || test_mode;

  sync_cell u_ready_sync (
    .clk      (clk),
    .reset_n  (ready_clear_n),
    .data_in  (1'b1),
    .data_out (ready_sync)
  );

  assign handshake_reset_n = reset_n && (ready_sync || test_mode);

  // Done synchronizer settling
  // The synchronizer reads 0 for two edges after a reset of this side whatever the core's
  // done level is, so a request is taken only from the third edge on.
  logic [1:0] done_settled;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      done_settled <= '0;
    end else begin
      done_settled <= {done_settled[0], 1'b1};
    end
  end

  // Handshake
  // An access whose core is reset before the host lowers reg_req, acknowledged or not, goes
  // back to idle with the request level still up, and the core performs it again once it is
  // out of reset. No register clears on read, so the repeat does no harm.
  logic take_request;
  logic take_done;

  assign take_request = state == PORT_IDLE && request_pin && done_settled[1] && !done_sync;
  assign take_done = state == PORT_REQUEST && request_pin && done_sync;

  always_ff @(posedge clk or negedge handshake_reset_n) begin
    if (!handshake_reset_n) begin
      state <= PORT_IDLE;
      host_request <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      case (state)
        PORT_IDLE: begin
          if (take_request) begin
            host_request <= 1'b1;
            state <= PORT_REQUEST;
          end
        end

        PORT_REQUEST: begin
          if (!request_pin) begin
            host_request <= 1'b0;
            state <= PORT_IDLE;
          end else if (take_done) begin
            reg_ack <= 1'b1;
            state <= PORT_ACK;
          end
        end

        PORT_ACK: begin
          if (!request_pin) begin
            reg_ack <= 1'b0;
            host_request <= 1'b0;
            state <= PORT_IDLE;
          end
        end

        default: begin
          state <= PORT_IDLE;
        end
      endcase
    end
  end

  // Held access and read data
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      host_write <= 1'b0;
      host_address <= '0;
      host_write_data <= '0;
      reg_rdata <= '0;
    end else begin
      if (take_request) begin
        host_write <= write_pin;
        host_address <= address_pin;
        host_write_data <= write_data_pin;
      end
      if (take_done) begin
        reg_rdata <= host_read_data;
      end
    end
  end

  // Handshake checks
  // They also wait for the reset pin, because a simulation that starts from random register
  // values can show reset_n high before the reset has acted.
  always @(posedge clk) begin
    if (reset_n && reset_pin_n) begin
      ack_needs_request: assert (!reg_ack || host_request);
    end
  end

endmodule

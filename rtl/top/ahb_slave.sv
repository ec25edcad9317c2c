// AHB-Lite register slave
module ahb_slave (
  input  logic        clk,
  input  logic        rst_n,
  // The reset pin itself, ahead of its synchronizer
  input  logic        rst_pin_n,
  input  logic        core_rst_n,

  // AHB-Lite
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  // verilator lint_off UNUSEDSIGNAL
  // SEQ is served like NONSEQ, so only bit 1 is decoded.
  input  logic [1:0]  ahb_htrans,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        ahb_hwrite,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  // register crossing
  output logic        request,
  output logic [11:0] address,
  output logic        write,
  output logic [31:0] write_data,
  input  logic        acknowledge,
  input  logic [31:0] read_data
);

  typedef enum logic [1:0] {
    IDLE,
    CAPTURE,
    WAIT,
    ERROR
  } state_t;

  state_t state;
  logic   accept;
  logic   acknowledge_seen;
  logic [1:0] recent_accept;
  logic   release_in_progress;
  logic   clear;
  logic   core_reset_registered_n;
  logic   core_reset_seen_n;

  synchronizer #(
    .WIDTH(1)
  ) u_acknowledge_sync (
    .clk(clk),
    .data_in(acknowledge),
    .data_out(acknowledge_seen)
  );

  // Delay the core reset's assertion to the next edge
  // The core reset falls asynchronously, possibly just before an edge, where
  // the state and the ERROR response could take it at different edges and end
  // the access with OKAY or with a three-cycle ERROR. Its release comes from a
  // synchronizer in this clock and is taken at once.
  always_ff @(posedge clk) begin
    core_reset_registered_n <= core_rst_n;
  end

  assign core_reset_seen_n = core_rst_n || core_reset_registered_n;

  // Take NONSEQ and SEQ transfers
  assign accept = state == IDLE && ahb_hsel && ahb_htrans[1] && ahb_hready;

  // Accept a transfer even while the synchronized reset is still held at its
  // release. The master may start one in the first cycle after fabric_rst_n
  // rises, before the release has passed the synchronizer, and it issues only
  // IDLE while the pin is low. While the pin is high again, a transfer taken
  // in this cycle or in the last two is therefore kept. While the pin is low,
  // everything is cleared at every edge, whatever was under way and from any
  // power-on state, so that ahb_hreadyout is high with OKAY from the first
  // edge after the pin falls.
  always_ff @(posedge clk) begin
    recent_accept <= {recent_accept[0], accept};
  end

  assign release_in_progress = rst_pin_n && (accept || recent_accept != '0);
  assign clear = !rst_n && !release_in_progress;

  // Transfer sequence
  always_ff @(posedge clk) begin
    if (clear) begin
      state <= IDLE;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          ahb_hresp <= 1'b0;
          if (accept) begin
            state <= CAPTURE;
            ahb_hreadyout <= 1'b0;
          end
        end
        CAPTURE: begin
          state <= WAIT;
        end
        WAIT: begin
          if (!core_reset_seen_n) begin
            state <= ERROR;
            ahb_hresp <= 1'b1;
          end else if (request && acknowledge_seen) begin
            state <= IDLE;
            ahb_hreadyout <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
          ahb_hreadyout <= 1'b1;
        end
      endcase
    end
  end

  // Capture the address phase and the write data
  always_ff @(posedge clk) begin
    if (accept) begin
      address <= ahb_haddr;
      write <= ahb_hwrite;
    end
  end

  always_ff @(posedge clk) begin
    if (state == CAPTURE) begin
      write_data <= ahb_hwdata;
    end
  end

  // Four-phase handshake with the core domain
  always_ff @(posedge clk) begin
    if (!rst_n || !core_reset_seen_n) begin
      request <= 1'b0;
    end else if (state == WAIT && !request && !acknowledge_seen) begin
      request <= 1'b1;
    end else if (request && acknowledge_seen) begin
      request <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (state == WAIT && request && acknowledge_seen) begin
      ahb_hrdata <= read_data;
    end
  end

endmodule

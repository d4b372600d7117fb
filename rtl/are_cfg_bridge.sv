// Register port bridge from clk_cfg to clk. The configuration side holds the access
// in payload registers and raises a request level, which the core synchronizes and
// answers with a one-cycle access and an acknowledge level. Read data crosses in a
// core register that changes only on a core read, and is taken into a configuration
// register when the synchronized acknowledge rises. Either side can be reset alone
// without the other seeing a torn payload or a stale acknowledge.
module are_cfg_bridge (
  input  logic clk,
  input  logic rst,
  input  logic clk_cfg,
  input  logic rst_cfg,
  input  logic scan_en,

  // register port, clk_cfg domain
  input  logic cfg_req,
  input  logic cfg_we,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic cfg_ack,
  output logic [31:0] cfg_rdata,

  // register access, clk domain
  output logic acc_req,
  output logic acc_we,
  output logic [11:0] acc_addr,
  output logic [31:0] acc_wdata,
  input  logic [31:0] acc_rdata
);

  typedef enum logic [1:0] {
    CFG_IDLE,
    CFG_WAIT,
    CFG_HOLD,
    CFG_RECOVER
  } cfg_state_t;

  cfg_state_t cfg_state;
  logic [1:0] low_count;
  logic req_level;
  logic ack_q;
  logic ack_sync;
  logic capture;
  logic gclk_cfg_rdata;
  logic req_sync;
  logic ack_level;
  logic read_strobe;
  logic gclk_core_rdata;
  logic [31:0] core_rdata;

  // configuration side handshake
  // We drop the request level as soon as the acknowledge is seen rather than when
  // cfg_req falls. A core reset while cfg_ack is high then finds no request, so an
  // access acknowledged before that reset is never repeated after it.
  assign capture = (cfg_state == CFG_WAIT) & ack_sync;
  assign cfg_ack = ack_q & ~rst_cfg;

  // The payload (acc_we, acc_addr, acc_wdata) has no reset and loads only when a
  // request starts with the handshake idle, so the core never samples a payload that
  // changes under it, not even in a configuration reset. It loads in the same branch
  // that leaves IDLE, so both always see one sample of cfg_req, also when a simulated
  // requester drives it at the clock edge.
  always_ff @(posedge clk_cfg) begin
    if (rst_cfg) begin
      cfg_state <= CFG_RECOVER;
      low_count <= '0;
      req_level <= 1'b0;
      ack_q <= 1'b0;
    end else begin
      case (cfg_state)
        CFG_IDLE: begin
          if (cfg_req) begin
            cfg_state <= CFG_WAIT;
            req_level <= 1'b1;
            acc_we <= cfg_we;
            acc_addr <= cfg_addr;
            acc_wdata <= cfg_wdata;
          end
        end
        CFG_WAIT: begin
          if (ack_sync) begin
            cfg_state <= CFG_HOLD;
            req_level <= 1'b0;
            ack_q <= 1'b1;
          end
        end
        CFG_HOLD: begin
          if (!cfg_req) begin
            cfg_state <= CFG_RECOVER;
            ack_q <= 1'b0;
            low_count <= '0;
          end
        end
        // Recovery, after every access and after a configuration reset, lasts until
        // the acknowledge has been low for three consecutive samples. The
        // synchronizer restarts from zero in a reset, so only the third is a real one.
        CFG_RECOVER: begin
          if (ack_sync) begin
            low_count <= '0;
          end else if (low_count == 2'd2) begin
            cfg_state <= CFG_IDLE;
          end else begin
            low_count <= low_count + 2'd1;
          end
        end
      endcase
    end
  end

  are_sync u_ack_sync (
    .clk(clk_cfg),
    .rst(rst_cfg),
    .d  (ack_level),
    .q  (ack_sync)
  );

  // configuration read data
  are_clock_gate u_cg_cfg_rdata (
    .clk        (clk_cfg),
    .enable     ((capture & ~acc_we) | rst_cfg),
    .test_enable(scan_en),
    .gclk       (gclk_cfg_rdata)
  );

  always_ff @(posedge gclk_cfg_rdata) begin
    if (rst_cfg) begin
      cfg_rdata <= '0;
    end else begin
      cfg_rdata <= core_rdata;
    end
  end

  // core side
  are_sync u_req_sync (
    .clk(clk),
    .rst(rst),
    .d  (req_level),
    .q  (req_sync)
  );

  assign acc_req = req_sync & ~ack_level & ~rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      ack_level <= 1'b0;
    end else begin
      ack_level <= req_sync;
    end
  end

  // core read data
  // No reset, and the gate opens on a core read alone, also not in reset. A read
  // whose acknowledge the configuration side has already seen then completes with
  // the value read before a core reset.
  assign read_strobe = acc_req & ~acc_we;

  are_clock_gate u_cg_core_rdata (
    .clk        (clk),
    .enable     (read_strobe),
    .test_enable(scan_en),
    .gclk       (gclk_core_rdata)
  );

  always_ff @(posedge gclk_core_rdata) begin
    core_rdata <= acc_rdata;
  end

endmodule

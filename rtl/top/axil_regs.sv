// AXI4-Lite register file

module axil_regs (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              s_axil_awvalid,
  output logic              s_axil_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]       s_axil_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic              s_axil_wvalid,
  output logic              s_axil_wready,
  input  logic [31:0]       s_axil_wdata,
  input  logic [3:0]        s_axil_wstrb,
  output logic              s_axil_bvalid,
  input  logic              s_axil_bready,
  output logic [1:0]        s_axil_bresp,
  input  logic              s_axil_arvalid,
  output logic              s_axil_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]       s_axil_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic              s_axil_rvalid,
  input  logic              s_axil_rready,
  output logic [31:0]       s_axil_rdata,
  output logic [1:0]        s_axil_rresp,

  input  logic              core_ready,
  input  logic              mbist_done,
  input  logic              mbist_fail,
  input  logic [31:0]       profile_count,
  input  logic              clip_flag,
  input  logic [15:0]       clip_count,
  output logic              clip_clear,
  output logic [3:0][15:0]  carrier_step,

  output logic              weight_request,
  output logic              weight_write,
  output logic [7:0]        weight_index,
  output logic              weight_high,
  output logic [63:0]       weight_data,
  input  logic              weight_acknowledge,
  input  logic [31:0]       weight_read_data
);

  localparam logic [31:0] IDENTIFIER = 32'h5353_5002;

  typedef enum logic [2:0] {
    IDLE,
    ACCEPT,
    EXECUTE,
    WEIGHT,
    RESPOND
  } state_t;

  state_t      state;
  logic        write_pending;
  logic        address_pending;
  logic        read_pending;
  logic        write;
  logic [11:2] address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic [63:0] staging;
  logic [1:0]  response;
  logic        window;
  logic        window_error;
  logic        window_access;
  logic        stage_write;
  logic        carrier_write;
  logic [31:0] register_read;
  logic        responded;

  // Register the request valids
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      address_pending <= 1'b0;
      write_pending   <= 1'b0;
      read_pending    <= 1'b0;
    end else begin
      address_pending <= s_axil_awvalid;
      write_pending   <= s_axil_wvalid;
      read_pending    <= s_axil_arvalid;
    end
  end

  // Decode the captured access. A window access without a ready core answers
  // SLVERR (2'b10), every other access OKAY.
  assign window        = address[11];
  assign window_error  = window & ~core_ready;
  assign window_access = window & core_ready & (~write | address[2]);
  assign stage_write   = (state == EXECUTE) & write & window & core_ready;
  assign carrier_write = (state == EXECUTE) & write & (address[11:4] == 8'h01);
  assign responded     = (s_axil_bvalid & s_axil_bready) | (s_axil_rvalid & s_axil_rready);

  // Clear the clip flag for one reg_clk cycle
  assign clip_clear = (state == EXECUTE) & write & (address == 10'h003) & write_strobe[0] & write_data[0];

  always_comb begin
    case ({address, 2'b00})
      12'h000: register_read = IDENTIFIER;
      12'h004: register_read = {29'd0, mbist_fail, mbist_done, core_ready};
      12'h008: register_read = profile_count;
      12'h00C: register_read = {clip_count, 15'd0, clip_flag};
      12'h010: register_read = {16'd0, carrier_step[0]};
      12'h014: register_read = {16'd0, carrier_step[1]};
      12'h018: register_read = {16'd0, carrier_step[2]};
      12'h01C: register_read = {16'd0, carrier_step[3]};
      default: register_read = 32'd0;
    endcase
  end

  // Serve one transaction at a time, writes first. The readies rise a cycle
  // after the valids are seen, and a valid must hold until its ready.
  //
  // A weight access is a four-phase handshake with the core domain. The
  // request rises only once the acknowledge is low and holds until the
  // acknowledge is seen, so the core, sampling twice per reg_clk period, never
  // misses it. The core holds the acknowledge and its data until the request
  // falls, so a reg_clk edge always sees them.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= IDLE;
      write          <= 1'b0;
      s_axil_awready <= 1'b0;
      s_axil_wready  <= 1'b0;
      s_axil_arready <= 1'b0;
      s_axil_bvalid  <= 1'b0;
      s_axil_rvalid  <= 1'b0;
      response       <= 2'b00;
      weight_request <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (address_pending & write_pending) begin
            s_axil_awready <= 1'b1;
            s_axil_wready  <= 1'b1;
            write          <= 1'b1;
            state          <= ACCEPT;
          end else if (read_pending & ~address_pending & ~write_pending) begin
            s_axil_arready <= 1'b1;
            write          <= 1'b0;
            state          <= ACCEPT;
          end
        end
        ACCEPT: begin
          s_axil_awready <= 1'b0;
          s_axil_wready  <= 1'b0;
          s_axil_arready <= 1'b0;
          state          <= EXECUTE;
        end
        EXECUTE: begin
          if (window_access) begin
            state <= WEIGHT;
          end else begin
            s_axil_bvalid <= write;
            s_axil_rvalid <= ~write;
            response      <= {window_error, 1'b0};
            state         <= RESPOND;
          end
        end
        WEIGHT: begin
          if (~core_ready | (weight_request & weight_acknowledge)) begin
            s_axil_bvalid  <= write;
            s_axil_rvalid  <= ~write;
            response       <= {window_error, 1'b0};
            weight_request <= 1'b0;
            state          <= RESPOND;
          end else begin
            weight_request <= weight_request | ~weight_acknowledge;
          end
        end
        default: begin
          if (responded) begin
            s_axil_bvalid <= 1'b0;
            s_axil_rvalid <= 1'b0;
            state         <= IDLE;
          end
        end
      endcase
    end
  end

  // Capture address and data during the handshake
  always_ff @(posedge clk) begin
    if (state == ACCEPT) begin
      address      <= write ? s_axil_awaddr[11:2] : s_axil_araddr[11:2];
      write_data   <= s_axil_wdata;
      write_strobe <= s_axil_wstrb;
    end
  end

  // Read data, zero on an error
  always_ff @(posedge clk) begin
    if (state == EXECUTE) begin
      s_axil_rdata <= register_read;
    end else if (state == WEIGHT) begin
      s_axil_rdata <= {32{core_ready}} & weight_read_data;
    end
  end

  assign s_axil_bresp = response;
  assign s_axil_rresp = response;

  // Stage the low word, and the high word before it commits the entry
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      if (stage_write & (address[2] == lane[2]) & write_strobe[lane % 4]) begin
        staging[8 * lane +: 8] <= write_data[8 * (lane % 4) +: 8];
      end
    end
  end

  // Carrier steps
  for (genvar channel = 0; channel < 4; channel++) begin : g_carrier

    logic [15:0] step;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        step <= 16'd0;
      end else begin
        for (int lane = 0; lane < 2; lane++) begin
          if (carrier_write & (address[3:2] == channel) & write_strobe[lane]) begin
            step[8 * lane +: 8] <= write_data[8 * lane +: 8];
          end
        end
      end
    end

    assign carrier_step[channel] = step;

  end

  assign weight_write = write;
  assign weight_index = address[10:3];
  assign weight_high  = address[2];
  assign weight_data  = staging;

endmodule

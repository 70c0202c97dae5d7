// AHB-Lite register slave

module isu_ahb (
  // Fabric
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         hsel,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         hwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         hready,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata,

  // Core, on clk
  input  logic         clk,
  input  logic         core_rst_n,
  output logic [63:0]  base,
  output logic [7:0]   illegal_clear,
  input  logic [127:0] illegal_count,
  output logic         debug_request,
  output logic [3:0]   debug_bank,
  output logic [7:0]   debug_address,
  input  logic         debug_done,
  input  logic [127:0] debug_data
);

  // Register map in words (haddr[11:2])
  localparam logic [6:0] BASE_GROUP = 7'h00;
  localparam logic [6:0] ILLEGAL_GROUP = 7'h01;
  localparam logic [9:0] DEBUG_ADDRESS_WORD = 10'h010;
  localparam logic [9:0] DEBUG_STATUS_WORD = 10'h011;
  localparam logic [7:0] DEBUG_DATA_GROUP = 8'h05;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_WRITE_DATA,
    STATE_WAIT,
    STATE_ERROR
  } state_t;

  // Fabric side
  state_t       state;
  logic         take;
  logic         core_running;
  logic         fabric_link_up;
  logic         request_toggle;
  logic         acknowledge_synced;
  logic         acknowledge_delayed;
  logic [9:0]   held_address;
  logic         held_write;
  logic [11:0]  held_write_data;

  // Core side
  logic         fabric_running;
  logic         core_link_up;
  logic         request_synced;
  logic         request_delayed;
  logic         acknowledge_toggle;
  logic         access;
  logic [2:0]   wave;
  logic         base_hit;
  logic         illegal_hit;
  logic         debug_address_hit;
  logic         debug_status_hit;
  logic         debug_data_hit;
  logic [31:0]  read_value;
  logic [31:0]  response_data;
  logic         debug_pending;
  logic         debug_finished;
  logic [127:0] debug_word;

  // Reset views
  //
  // Leave the fabric's view of the core reset uncleared, so that it is current
  // when hresetn rises and a transfer in the first cycle is answered normally.
  // Cleared to "in reset" it would fail that transfer, and cleared to "running"
  // it could raise a request that a core just leaving reset takes twice. The
  // core clears its view with its own reset, which only holds its end clear a
  // little longer, because a request toggle is a level.
  isu_sync u_core_running_sync (
    .clk      (hclk),
    .rst_n    (1'b1),
    .async_in (core_rst_n),
    .sync_out (core_running)
  );

  isu_sync u_fabric_running_sync (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .async_in (hresetn),
    .sync_out (fabric_running)
  );

  assign fabric_link_up = hresetn & core_running;
  assign core_link_up = core_rst_n & fabric_running;

  // Handshake synchronizers
  //
  // A reset clears a toggle one edge after it arrives, yet metastability can
  // bring that toggle across one edge ahead of the reset view. Act one edge
  // after each synchronizer, so that the reset view always arrives first.
  isu_sync u_request_sync (
    .clk      (clk),
    .rst_n    (core_link_up),
    .async_in (request_toggle),
    .sync_out (request_synced)
  );

  isu_sync u_acknowledge_sync (
    .clk      (hclk),
    .rst_n    (fabric_link_up),
    .async_in (acknowledge_toggle),
    .sync_out (acknowledge_synced)
  );

  // Fabric side, on hclk

  assign take = hsel & hready & htrans[1];

  // Advance the transfer
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      state <= STATE_IDLE;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      hrdata <= '0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (take && !core_running) begin
            state <= STATE_ERROR;
            hreadyout <= 1'b0;
            hresp <= 1'b1;
          end else if (take && hwrite) begin
            state <= STATE_WRITE_DATA;
            hreadyout <= 1'b0;
            hresp <= 1'b0;
          end else if (take) begin
            state <= STATE_WAIT;
            hreadyout <= 1'b0;
            hresp <= 1'b0;
          end else begin
            hreadyout <= 1'b1;
            hresp <= 1'b0;
          end
        end
        STATE_WRITE_DATA: begin
          if (!core_running) begin
            state <= STATE_ERROR;
            hresp <= 1'b1;
          end else begin
            state <= STATE_WAIT;
          end
        end
        STATE_WAIT: begin
          if (!core_running) begin
            state <= STATE_ERROR;
            hresp <= 1'b1;
          end else if (acknowledge_delayed == request_toggle) begin
            state <= STATE_IDLE;
            hreadyout <= 1'b1;
            hrdata <= response_data;
          end
        end
        STATE_ERROR: begin
          state <= STATE_IDLE;
          hreadyout <= 1'b1;
        end
      endcase
    end
  end

  // Raise a request once the address, and for a write the data, are held
  always_ff @(posedge hclk) begin
    if (!fabric_link_up) begin
      request_toggle <= 1'b0;
      acknowledge_delayed <= 1'b0;
    end else begin
      acknowledge_delayed <= acknowledge_synced;
      if (state == STATE_IDLE && take && !hwrite) begin
        request_toggle <= !request_toggle;
      end else if (state == STATE_WRITE_DATA) begin
        request_toggle <= !request_toggle;
      end
    end
  end

  // Hold the transfer for the core
  //
  // Leave these without reset, so that a reset of either side never changes
  // them while the other side samples them.
  always_ff @(posedge hclk) begin
    if (state == STATE_IDLE && take) begin
      held_address <= haddr[11:2];
      held_write <= hwrite;
    end
    if (state == STATE_WRITE_DATA) begin
      held_write_data <= hwdata[11:0];
    end
  end

  // Core side, on clk

  assign access = core_link_up & (request_delayed != acknowledge_toggle);

  // Answer each request once
  always_ff @(posedge clk) begin
    if (!core_link_up) begin
      request_delayed <= 1'b0;
      acknowledge_toggle <= 1'b0;
    end else begin
      request_delayed <= request_synced;
      if (access) begin
        acknowledge_toggle <= request_delayed;
      end
    end
  end

  // Address decode
  assign wave = held_address[2:0];
  assign base_hit = held_address[9:3] == BASE_GROUP;
  assign illegal_hit = held_address[9:3] == ILLEGAL_GROUP;
  assign debug_address_hit = held_address == DEBUG_ADDRESS_WORD;
  assign debug_status_hit = held_address == DEBUG_STATUS_WORD;
  assign debug_data_hit = held_address[9:2] == DEBUG_DATA_GROUP;

  // Read data
  always_comb begin
    read_value = '0;
    if (base_hit) begin
      read_value[7:0] = base[8*wave +: 8];
    end
    if (illegal_hit) begin
      read_value[15:0] = illegal_count[16*wave +: 16];
    end
    if (debug_address_hit) begin
      read_value[11:0] = {debug_bank, debug_address};
    end
    if (debug_status_hit) begin
      read_value[1:0] = {debug_finished, debug_pending};
    end
    if (debug_data_hit) begin
      read_value = debug_word[32*held_address[1:0] +: 32];
    end
  end

  // Capture the answer, also without reset
  always_ff @(posedge clk) begin
    if (access) begin
      response_data <= read_value;
    end
  end

  // Base registers
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      for (int w = 0; w < 8; w++) begin
        base[8*w +: 8] <= 8'(32 * w);
      end
    end else begin
      for (int w = 0; w < 8; w++) begin
        if (access && held_write && base_hit && wave == 3'(w)) begin
          base[8*w +: 8] <= held_write_data[7:0];
        end
      end
    end
  end

  // Pulse the counter clear
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      illegal_clear <= '0;
    end else begin
      illegal_clear <= '0;
      if (access && held_write && illegal_hit) begin
        illegal_clear[wave] <= 1'b1;
      end
    end
  end

  // Post a debug read unless one is pending
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      debug_request <= 1'b0;
      debug_bank <= '0;
      debug_address <= '0;
      debug_pending <= 1'b0;
      debug_finished <= 1'b0;
      debug_word <= '0;
    end else begin
      debug_request <= 1'b0;
      if (access && held_write && debug_address_hit && !debug_pending) begin
        debug_request <= 1'b1;
        debug_bank <= held_write_data[11:8];
        debug_address <= held_write_data[7:0];
        debug_pending <= 1'b1;
        debug_finished <= 1'b0;
      end
      if (debug_done && debug_pending) begin
        debug_word <= debug_data;
        debug_pending <= 1'b0;
        debug_finished <= 1'b1;
      end
    end
  end

endmodule

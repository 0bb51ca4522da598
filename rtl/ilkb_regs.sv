module ilkb_regs #(
  parameter int NCH = 64,
  parameter int QW  = 7
) (
  input  logic              pclk,
  input  logic              scan_en,
  input  logic              presetn_sync,
  input  logic              apb_psel,
  input  logic              apb_penable,
  input  logic              apb_pwrite,
  input  logic [11:0]       apb_paddr,
  input  logic [31:0]       apb_pwdata,
  output logic [31:0]       apb_prdata,
  output logic              apb_pready,
  output logic              apb_pslverr,

  input  logic              clk_a,
  input  logic              rst_a_n,
  output logic [NCH-1:0]    remap_enable,
  output logic [NCH*QW-1:0] remap_queue,
  output logic              remap_write_valid,
  output logic [QW-1:0]     remap_write_channel,
  output logic [6:0]        burst_short,
  output logic [7:0]        xoff_level,
  output logic [7:0]        xon_level,
  output logic [8:0]        link_xoff_level,
  output logic [8:0]        link_xon_level,
  input  logic [1:0]        count_crc_error,
  input  logic [1:0]        count_protocol_error,
  input  logic [1:0]        count_disabled_burst,
  input  logic [1:0]        count_discarded_burst,
  input  logic [1:0]        count_rx_packet,
  input  logic [1:0]        count_lost_burst,
  input  logic [8:0]        free_count,
  input  logic              link_xoff
);

  localparam logic [31:0] BLOCK_ID = 32'h494C_4B42;
  localparam logic [31:0] CONFIG_VALUE = {15'd0, 9'd256, 8'(NCH)};

  // word addresses
  localparam logic [9:0] ADDRESS_ID           = 10'h000;
  localparam logic [9:0] ADDRESS_CONFIG       = 10'h001;
  localparam logic [9:0] ADDRESS_STATUS       = 10'h002;
  localparam logic [9:0] ADDRESS_BURST_SHORT  = 10'h004;
  localparam logic [9:0] ADDRESS_QUEUE_LEVELS = 10'h005;
  localparam logic [9:0] ADDRESS_LINK_LEVELS  = 10'h006;
  localparam logic [9:0] ADDRESS_COUNTERS     = 10'h008;
  localparam int         COUNTERS             = 6;

  // four-phase handshake into clk_a. after its reset clk_a raises clk_a_up
  // only once it sees the request low, so a request cut by a clk_a reset ends
  // with an error on the pclk side and is never served late.
  logic        request;
  logic [9:0]  request_address;
  logic        request_write;
  logic [25:0] request_data;
  logic        acknowledge;
  logic        clk_a_up;
  logic [31:0] response_data;
  logic        response_error;

  // pclk side

  // address bits 1:0 and write data bits 30:25 select nothing
  logic unused_apb_bits;

  assign unused_apb_bits = ^{apb_paddr[1:0], apb_pwdata[30:25]};

  logic acknowledge_seen;
  logic clk_a_up_seen;

  ilkb_sync #(.WIDTH(2), .RESET_VALUE(2'b11)) u_sync_pclk (
    .clk   (pclk),
    .rst_n (presetn_sync),
    .d     ({acknowledge, clk_a_up}),
    .q     ({acknowledge_seen, clk_a_up_seen})
  );

  typedef enum logic [1:0] {
    APB_IDLE,
    APB_WAIT_FREE,
    APB_WAIT_ACK
  } apb_state_t;

  apb_state_t apb_state;
  logic       setup;
  logic       late_access;
  logic [1:0] down_count;

  assign setup = apb_psel && !apb_penable;

  // an access whose setup cycle fell inside the pclk reset is refused, so it cannot hang
  assign late_access = apb_psel && apb_penable && !apb_pready;

  // the setup cycle decides a refusal during a clk_a reset, so the access
  // ends in its first access cycle with registered outputs.
  // a clk_a reset that ended before clk_a saw the request still shows low
  // here for up to two readings after the request rises, and clk_a serves
  // that request. a request is refused only on a third low reading in a row,
  // which only a reset during the access can give, since clk_a then keeps
  // clk_a_up low until the request falls.
  always_ff @(posedge pclk) begin
    if (!presetn_sync) begin
      down_count <= 2'd0;
    end else if (apb_state == APB_WAIT_ACK && !clk_a_up_seen && !acknowledge_seen) begin
      down_count <= down_count + 2'd1;
    end else begin
      down_count <= 2'd0;
    end
  end

  always_ff @(posedge pclk) begin
    if (!presetn_sync) begin
      apb_state   <= APB_IDLE;
      request     <= 1'b0;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= 32'd0;
    end else begin
      apb_pready <= 1'b0;
      case (apb_state)
        APB_IDLE: begin
          if (setup) begin
            if (!clk_a_up_seen) begin
              apb_pready  <= 1'b1;
              apb_pslverr <= 1'b1;
              apb_prdata  <= 32'd0;
            end else if (acknowledge_seen) begin
              apb_state <= APB_WAIT_FREE;
            end else begin
              request   <= 1'b1;
              apb_state <= APB_WAIT_ACK;
            end
          end else if (late_access) begin
            apb_pready  <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_prdata  <= 32'd0;
          end
        end
        APB_WAIT_FREE: begin
          if (!clk_a_up_seen) begin
            apb_pready  <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_prdata  <= 32'd0;
            apb_state   <= APB_IDLE;
          end else if (!acknowledge_seen) begin
            request   <= 1'b1;
            apb_state <= APB_WAIT_ACK;
          end
        end
        default: begin
          if (acknowledge_seen) begin
            apb_pready  <= 1'b1;
            apb_pslverr <= response_error;
            apb_prdata  <= response_data;
            request     <= 1'b0;
            apb_state   <= APB_IDLE;
          end else if (!clk_a_up_seen && down_count == 2'd2) begin
            apb_pready  <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_prdata  <= 32'd0;
            request     <= 1'b0;
            apb_state   <= APB_IDLE;
          end
        end
      endcase
    end
  end

  // held for clk_a while the request is up, so no reset
  always_ff @(posedge pclk) begin
    if (apb_state == APB_IDLE && setup) begin
      request_address <= apb_paddr[11:2];
      request_write   <= apb_pwrite;
      request_data    <= {apb_pwdata[31], apb_pwdata[24:0]};
    end
  end

  // clk_a side

  logic request_seen;

  ilkb_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) u_sync_request (
    .clk   (clk_a),
    .rst_n (rst_a_n),
    .d     (request),
    .q     (request_seen)
  );

  always_ff @(posedge clk_a) begin
    if (!rst_a_n) begin
      clk_a_up <= 1'b0;
    end else if (!request_seen) begin
      clk_a_up <= 1'b1;
    end
  end

  typedef enum logic [2:0] {
    ACCESS_IDLE,
    ACCESS_LOOKUP,
    ACCESS_DECODE,
    ACCESS_EXECUTE,
    ACCESS_DONE
  } access_state_t;

  access_state_t access_state;

  always_ff @(posedge clk_a) begin
    if (!rst_a_n) begin
      access_state <= ACCESS_IDLE;
      acknowledge  <= 1'b0;
    end else begin
      case (access_state)
        ACCESS_IDLE: begin
          if (clk_a_up && request_seen) begin
            access_state <= ACCESS_LOOKUP;
          end
        end
        ACCESS_LOOKUP: begin
          access_state <= ACCESS_DECODE;
        end
        ACCESS_DECODE: begin
          access_state <= ACCESS_EXECUTE;
        end
        ACCESS_EXECUTE: begin
          acknowledge  <= 1'b1;
          access_state <= ACCESS_DONE;
        end
        default: begin
          if (!request_seen) begin
            acknowledge  <= 1'b0;
            access_state <= ACCESS_IDLE;
          end
        end
      endcase
    end
  end

  // request copy
  logic [9:0]  address;
  logic        write;
  logic [25:0] data;

  always_ff @(posedge clk_a) begin
    if (access_state == ACCESS_IDLE && clk_a_up && request_seen) begin
      address <= request_address;
      write   <= request_write;
      data    <= request_data;
    end
  end

  // table lookup, registered ahead of the decode
  logic [COUNTERS*32-1:0] counter_values;
  logic [NCH-1:0]         remap_row_enable;
  logic [NCH*QW-1:0]      remap_row_queue;
  logic [QW-1:0]          channel;
  logic                   is_remap;
  logic [QW-1:0]          write_queue;
  logic                   write_enable;
  logic [QW:0]            lookup_row;
  logic                   lookup_taken;
  logic [QW:0]            stored_row;
  logic                   queue_taken;
  logic [31:0]            counter_read;
  logic [31:0]            remap_value;

  assign channel      = address[QW-1:0];
  assign is_remap     = address[9:8] == 2'b01 && address[7:0] < 8'(NCH);
  assign write_queue  = data[QW-1:0];
  assign write_enable = data[25];

  always_comb begin
    lookup_row   = '0;
    lookup_taken = 1'b0;
    for (int row = 0; row < NCH; row++) begin
      if (channel == QW'(row)) begin
        lookup_row = {remap_row_enable[row], remap_row_queue[row*QW +: QW]};
      end else if (remap_row_enable[row] && remap_row_queue[row*QW +: QW] == write_queue) begin
        lookup_taken = 1'b1;
      end
    end
  end

  always_ff @(posedge clk_a) begin
    if (access_state == ACCESS_LOOKUP) begin
      stored_row   <= lookup_row;
      queue_taken  <= lookup_taken;
      counter_read <= counter_values[address[2:0]*32 +: 32];
    end
  end

  assign remap_value = {stored_row[QW], 24'd0, stored_row[QW-1:0]};

  logic [31:0] read_value;
  logic        refuse;

  always_comb begin
    read_value = 32'd0;
    refuse     = 1'b0;
    if (is_remap) begin
      read_value = remap_value;
      refuse = write && (write_queue >= QW'(NCH) || (write_enable && queue_taken));
    end else begin
      case (address)
        ADDRESS_ID: begin
          read_value = BLOCK_ID;
          refuse = write;
        end
        ADDRESS_CONFIG: begin
          read_value = CONFIG_VALUE;
          refuse = write;
        end
        ADDRESS_STATUS: begin
          read_value = {15'd0, link_xoff, 7'd0, free_count};
          refuse = write;
        end
        ADDRESS_BURST_SHORT: begin
          read_value = {25'd0, burst_short};
          refuse = write && !(data[2:0] == 3'd0 && data[6:0] != 7'd0 && data[6:0] <= 7'd64);
        end
        ADDRESS_QUEUE_LEVELS: begin
          read_value = {16'd0, xon_level, xoff_level};
          refuse = write && !(data[15:8] != 8'd0 && data[15:8] < data[7:0]);
        end
        ADDRESS_LINK_LEVELS: begin
          read_value = {7'd0, link_xon_level, 7'd0, link_xoff_level};
          refuse = write && !(data[8:0] < data[24:16] && data[24:16] <= 9'd256);
        end
        default: begin
          if (address >= ADDRESS_COUNTERS && address < ADDRESS_COUNTERS + 10'(COUNTERS)) begin
            read_value = counter_read;
          end else begin
            refuse = 1'b1;
          end
        end
      endcase
    end
  end

  // decode results, used by the execute step
  logic                is_remap_write;
  logic                is_burst_short_write;
  logic                is_queue_levels_write;
  logic                is_link_levels_write;
  logic [COUNTERS-1:0] counter_clear_select;

  always_ff @(posedge clk_a) begin
    if (!rst_a_n) begin
      is_remap_write        <= 1'b0;
      is_burst_short_write  <= 1'b0;
      is_queue_levels_write <= 1'b0;
      is_link_levels_write  <= 1'b0;
      counter_clear_select  <= '0;
    end else begin
      is_remap_write        <= access_state == ACCESS_DECODE && write && !refuse && is_remap;
      is_burst_short_write  <= access_state == ACCESS_DECODE && write && !refuse && address == ADDRESS_BURST_SHORT;
      is_queue_levels_write <= access_state == ACCESS_DECODE && write && !refuse && address == ADDRESS_QUEUE_LEVELS;
      is_link_levels_write  <= access_state == ACCESS_DECODE && write && !refuse && address == ADDRESS_LINK_LEVELS;
      for (int counter = 0; counter < COUNTERS; counter++) begin
        counter_clear_select[counter] <= access_state == ACCESS_DECODE && write && address == ADDRESS_COUNTERS + 10'(counter);
      end
    end
  end

  // no reset, because pclk reads them only after the acknowledge
  always_ff @(posedge clk_a) begin
    if (access_state == ACCESS_DECODE) begin
      response_data  <= refuse ? 32'd0 : read_value;
      response_error <= refuse;
    end
  end

  // configuration registers
  always_ff @(posedge clk_a) begin
    if (!rst_a_n) begin
      burst_short     <= 7'd32;
      xoff_level      <= 8'd16;
      xon_level       <= 8'd8;
      link_xoff_level <= 9'd40;
      link_xon_level  <= 9'd64;
    end else begin
      if (is_burst_short_write) begin
        burst_short <= data[6:0];
      end
      if (is_queue_levels_write) begin
        xoff_level <= data[7:0];
        xon_level  <= data[15:8];
      end
      if (is_link_levels_write) begin
        link_xoff_level <= data[8:0];
        link_xon_level  <= data[24:16];
      end
    end
  end

  // a counter write clears it and wins over the increment of its cycle
  logic [COUNTERS*2-1:0] counter_increments;

  assign counter_increments = {
    count_rx_packet,
    count_discarded_burst,
    count_lost_burst,
    count_disabled_burst,
    count_protocol_error,
    count_crc_error
  };

  for (genvar counter = 0; counter < COUNTERS; counter++) begin : g_counter
    logic [31:0] count;

    always_ff @(posedge clk_a) begin
      if (!rst_a_n || counter_clear_select[counter]) begin
        count <= 32'd0;
      end else begin
        count <= count + 32'(counter_increments[counter*2 +: 2]);
      end
    end

    assign counter_values[counter*32 +: 32] = count;
  end

  // remap table
  logic [QW-1:0] row_select;
  logic          row_changed;

  assign row_select = channel;
  assign row_changed = {write_enable, write_queue} != stored_row;

  for (genvar row = 0; row < NCH; row++) begin : g_remap
    logic          row_clk;
    logic          row_enable;
    logic [QW-1:0] row_queue;

    ilkb_cg u_cg (
      .clk          (clk_a),
      .enable       (is_remap_write && row_select == QW'(row)),
      .reset_active (!rst_a_n),
      .scan_en      (scan_en),
      .gclk         (row_clk)
    );

    always_ff @(posedge row_clk) begin
      if (!rst_a_n) begin
        row_enable <= 1'b1;
        row_queue  <= QW'(row);
      end else begin
        row_enable <= write_enable;
        row_queue  <= write_queue;
      end
    end

    assign remap_row_enable[row] = row_enable;
    assign remap_row_queue[row*QW +: QW] = row_queue;
  end

  assign remap_enable = remap_row_enable;
  assign remap_queue  = remap_row_queue;

  always_ff @(posedge clk_a) begin
    if (!rst_a_n) begin
      remap_write_valid <= 1'b0;
    end else begin
      remap_write_valid <= is_remap_write && row_changed;
    end
  end

  always_ff @(posedge clk_a) begin
    if (!rst_a_n) begin
      remap_write_channel <= '0;
    end else if (is_remap_write) begin
      remap_write_channel <= row_select;
    end
  end

endmodule

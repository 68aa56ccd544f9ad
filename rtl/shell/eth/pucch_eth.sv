// ============================================================================
// pucch_eth.sv : host Ethernet port, UDP protocol, ping and MDIO
// ============================================================================

module pucch_eth #(
  parameter logic [47:0] MAC_ADDRESS = 48'h02_53_46_50_55_01,
  parameter logic [31:0] IP_ADDRESS  = 32'hC0_A8_32_0A,
  parameter logic [15:0] REG_PORT    = 16'd50000,
  parameter logic [15:0] REPORT_PORT = 16'd50001,
  parameter logic [15:0] TRACE_PORT  = 16'd50002
) (
  // Ethernet clocks and pins
  input  logic        eth_clk,
  input  logic        eth_clk90,
  input  logic        eth_rst_n,
  input  logic        rgmii_rxc,
  input  logic        rgmii_rx_ctl,
  input  logic [3:0]  rgmii_rxd,
  output logic        rgmii_txc,
  output logic        rgmii_tx_ctl,
  output logic [3:0]  rgmii_txd,

  // Core side
  input  logic        core_clk,
  input  logic        bus_rst_n,
  input  logic        core_rst_n,

  output logic        reg_req,
  output logic        reg_we,
  output logic [15:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata,
  input  logic        reg_err,

  input  logic        res_valid,
  input  logic [31:0] res_data,
  input  logic        res_last,
  output logic        res_ready,

  input  logic        trace_rst_n            = 1'b1,
  output logic        readout_valid,
  input  logic        readout_ready          = 1'b0,
  output logic [22:0] readout_address,
  output logic [15:0] readout_words,
  input  logic        readout_answer_valid   = 1'b0,
  input  logic        readout_answer_refused = 1'b0,
  input  logic        trace_valid            = 1'b0,
  output logic        trace_ready,
  input  logic [31:0] trace_data             = 32'd0,
  input  logic        trace_last             = 1'b0,

  input  logic        loss_valid,
  input  logic [14:0] loss_slot,
  input  logic [13:0] loss_index,
  input  logic [2:0]  loss_cause,
  input  logic        relock_valid,
  input  logic [14:0] relock_slot,
  input  logic        reset_event_valid,
  input  logic [14:0] reset_event_slot,
  input  logic [3:0]  reset_event_domains,

  output logic [15:0] stat_result_count,
  output logic [15:0] stat_event_count,
  output logic        stat_event_dropped,
  output logic        stat_record_malformed,
  output logic [15:0] stat_rx_good,
  output logic [15:0] stat_rx_crc_error,
  output logic [15:0] stat_rx_dropped,

  // MDIO on core_clk
  input  logic        mdio_start,
  input  logic        mdio_read,
  input  logic [4:0]  mdio_phy,
  input  logic [4:0]  mdio_register,
  input  logic [15:0] mdio_wdata,
  output logic        mdio_busy,
  output logic [15:0] mdio_rdata,
  output logic        mdc,
  output logic        mdio_out,
  output logic        mdio_oe,
  input  logic        mdio_in
);

  import eth_pkg::*;

  // ==========================================================================
  // Pins and receive MAC
  // ==========================================================================

  logic       rx_clk;
  logic       rx_rst_n;
  logic       rx_dv;
  logic       rx_er;
  logic [7:0] rxd;
  logic       tx_en;
  logic [7:0] txd;

  rgmii_io pins (
    .rgmii_rxc    (rgmii_rxc),
    .rgmii_rx_ctl (rgmii_rx_ctl),
    .rgmii_rxd    (rgmii_rxd),
    .rgmii_txc    (rgmii_txc),
    .rgmii_tx_ctl (rgmii_tx_ctl),
    .rgmii_txd    (rgmii_txd),
    .rx_clk       (rx_clk),
    .rx_dv        (rx_dv),
    .rx_er        (rx_er),
    .rxd          (rxd),
    .tx_clk       (eth_clk),
    .tx_clk90     (eth_clk90),
    .tx_en        (tx_en),
    .txd          (txd)
  );

  eth_reset_sync rx_reset (.clk(rx_clk), .rst_in_n(eth_rst_n), .rst_out_n(rx_rst_n));

  logic        rx_fifo_valid;
  logic [8:0]  rx_fifo_data;
  logic        rx_fifo_ready;
  logic        rx_fifo_commit;
  logic        rx_fifo_drop;
  logic [15:0] rx_good;
  logic [15:0] rx_crc_error;
  logic [15:0] rx_dropped;

  eth_mac_rx #(.MAC_ADDRESS(MAC_ADDRESS)) mac_rx (
    .clk             (rx_clk),
    .rst_n           (rx_rst_n),
    .rx_dv           (rx_dv),
    .rx_er           (rx_er),
    .rxd             (rxd),
    .fifo_valid      (rx_fifo_valid),
    .fifo_data       (rx_fifo_data),
    .fifo_ready      (rx_fifo_ready),
    .fifo_commit     (rx_fifo_commit),
    .fifo_drop       (rx_fifo_drop),
    .count_good      (rx_good),
    .count_crc_error (rx_crc_error),
    .count_dropped   (rx_dropped)
  );

  logic       frame_valid;
  logic [8:0] frame_data;
  logic       frame_ready;

  eth_cdc_fifo #(.DEPTH_LOG2(11), .WIDTH(9)) receive_buffer (
    .wr_clk    (rx_clk),
    .wr_rst_n  (rx_rst_n),
    .wr_valid  (rx_fifo_valid),
    .wr_data   (rx_fifo_data),
    .wr_ready  (rx_fifo_ready),
    .wr_commit (rx_fifo_commit),
    .wr_drop   (rx_fifo_drop),
    .rd_clk    (eth_clk),
    .rd_rst_n  (eth_rst_n),
    .rd_valid  (frame_valid),
    .rd_data   (frame_data),
    .rd_ready  (frame_ready)
  );

  // ==========================================================================
  // Protocol engine
  // ==========================================================================

  logic        op_start;
  logic        op_we;
  logic [15:0] op_addr;
  logic [31:0] op_wdata;
  logic        op_done;
  logic [31:0] op_rdata;
  logic        op_err;
  logic        bridge_up;

  logic        reply_we;
  logic [9:0]  reply_waddr;
  logic [31:0] reply_wdata;
  logic [2:0]  reply_slot;
  logic        reply_trace;
  logic        reply_echo;
  logic        echo_we;
  logic [3:0]  echo_addr;
  logic [31:0] echo_wdata;
  logic [31:0] echo_rdata;
  logic [31:0] echo_word;
  logic [15:0] echo_checksum;
  logic [15:0] echo_identifier;
  logic [15:0] echo_sequence;
  logic        echo_dropped;
  logic [6:0]  reply_raddr;
  logic [31:0] reply_rdata;
  logic [31:0] batch_rdata;
  logic [31:0] trace_rdata;
  logic        reply_pending;
  logic [47:0] reply_mac;
  logic [31:0] reply_ip;
  logic [15:0] reply_port;
  logic [15:0] reply_source_port;
  logic [7:0]  reply_type;
  logic [7:0]  reply_status;
  logic [15:0] reply_sequence;
  logic [15:0] reply_count;
  logic        reply_sent;
  logic        arp_pending;
  logic [47:0] arp_mac;
  logic [31:0] arp_ip;
  logic        arp_sent;
  logic        host_valid;
  logic [47:0] host_mac;
  logic [31:0] host_ip;
  logic [15:0] host_port;
  logic        trace_start;
  logic [22:0] trace_address;
  logic [7:0]  trace_words;
  logic        trace_done;
  logic [7:0]  trace_status;
  logic [7:0]  trace_count;
  logic        trace_up;

  eth_rx_parser #(
    .IP_ADDRESS  (IP_ADDRESS),
    .REG_PORT    (REG_PORT),
    .REPORT_PORT (REPORT_PORT),
    .TRACE_PORT  (TRACE_PORT)
  ) parser (
    .clk               (eth_clk),
    .rst_n             (eth_rst_n),
    .rx_valid          (frame_valid),
    .rx_data           (frame_data),
    .rx_ready          (frame_ready),
    .op_start          (op_start),
    .op_we             (op_we),
    .op_addr           (op_addr),
    .op_wdata          (op_wdata),
    .op_done           (op_done),
    .op_rdata          (op_rdata),
    .op_err            (op_err),
    .bridge_up         (bridge_up),
    .reply_we          (reply_we),
    .reply_addr        (reply_waddr),
    .reply_wdata       (reply_wdata),
    .reply_slot        (reply_slot),
    .reply_trace       (reply_trace),
    .reply_echo        (reply_echo),
    .echo_we           (echo_we),
    .echo_addr         (echo_addr),
    .echo_wdata        (echo_wdata),
    .echo_checksum     (echo_checksum),
    .echo_identifier   (echo_identifier),
    .echo_sequence     (echo_sequence),
    .echo_dropped      (echo_dropped),
    .trace_start       (trace_start),
    .trace_address     (trace_address),
    .trace_words       (trace_words),
    .trace_done        (trace_done),
    .trace_status      (trace_status),
    .trace_count       (trace_count),
    .trace_up          (trace_up),
    .reply_pending     (reply_pending),
    .reply_mac         (reply_mac),
    .reply_ip          (reply_ip),
    .reply_port        (reply_port),
    .reply_source_port (reply_source_port),
    .reply_type        (reply_type),
    .reply_status      (reply_status),
    .reply_sequence    (reply_sequence),
    .reply_count       (reply_count),
    .reply_sent        (reply_sent),
    .arp_pending       (arp_pending),
    .arp_mac           (arp_mac),
    .arp_ip            (arp_ip),
    .arp_sent          (arp_sent),
    .host_valid        (host_valid),
    .host_mac          (host_mac),
    .host_ip           (host_ip),
    .host_port         (host_port)
  );

  // One reply slot for each batch the parser remembers. Both reply RAMs use
  // their output registers, because a block RAM read without one takes most
  // of an eth_clk period. The transmitter reads a word four cycles before it
  // is needed, so the extra cycle is free.
  sram_sdp #(.DEPTH(1024), .WIDTH(32), .OUTPUT_REG(1'b1)) reply_buffer (
    .clk     (eth_clk),
    .wr_en   (reply_we),
    .wr_addr (reply_waddr),
    .wr_data (reply_wdata),
    .rd_en   (1'b1),
    .rd_addr ({reply_slot, reply_raddr}),
    .rd_data (batch_rdata)
  );

  // Echo data of one ping, read with the same two-clock latency
  sram_sdp #(.DEPTH(16), .WIDTH(32)) echo_buffer (
    .clk     (eth_clk),
    .wr_en   (echo_we),
    .wr_addr (echo_addr),
    .wr_data (echo_wdata),
    .rd_en   (1'b1),
    .rd_addr (reply_raddr[3:0]),
    .rd_data (echo_rdata)
  );

  always_ff @(posedge eth_clk)
    echo_word <= echo_rdata;

  assign reply_rdata = reply_trace ? trace_rdata : reply_echo ? echo_word : batch_rdata;

  eth_reg_bridge bridge (
    .eth_clk    (eth_clk),
    .eth_rst_n  (eth_rst_n),
    .op_start   (op_start),
    .op_we      (op_we),
    .op_addr    (op_addr),
    .op_wdata   (op_wdata),
    .op_done    (op_done),
    .op_rdata   (op_rdata),
    .op_err     (op_err),
    .bridge_up  (bridge_up),
    .core_clk   (core_clk),
    .core_rst_n (bus_rst_n),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .reg_err    (reg_err)
  );

  // ==========================================================================
  // Trace readout crossing, reset as a unit
  // ==========================================================================

  localparam int TRACE_TIMEOUT = 4095;

  logic trace_pair_rst_n;
  logic trace_eth_rst_n;
  logic trace_core_rst_n;

  assign trace_pair_rst_n = eth_rst_n & bus_rst_n;

  eth_reset_sync trace_eth_reset  (.clk(eth_clk),  .rst_in_n(trace_pair_rst_n), .rst_out_n(trace_eth_rst_n));
  eth_reset_sync trace_core_reset (.clk(core_clk), .rst_in_n(trace_pair_rst_n), .rst_out_n(trace_core_rst_n));

  assign trace_up = trace_eth_rst_n;

  // ==========================================================================
  // Trace request side (eth_clk)
  // ==========================================================================

  // Address and length stay still from the request toggle until the answer
  // toggle returns, so the core side samples them without synchronizers.
  logic        trace_request_toggle;
  logic        trace_answer_toggle;
  logic [1:0]  trace_answer_sync;
  logic        trace_busy;
  logic [22:0] trace_held_address;
  logic [7:0]  trace_held_words;
  logic [7:0]  trace_held_status;
  logic [7:0]  trace_held_count;

  always_ff @(posedge eth_clk or negedge trace_eth_rst_n)
    if (!trace_eth_rst_n) begin
      trace_request_toggle <= 1'b0;
      trace_answer_sync    <= 2'b00;
      trace_busy           <= 1'b0;
      trace_held_address   <= '0;
      trace_held_words     <= '0;
      trace_done           <= 1'b0;
      trace_status         <= '0;
      trace_count          <= '0;
    end else begin
      trace_answer_sync <= {trace_answer_sync[0], trace_answer_toggle};
      trace_done        <= 1'b0;

      if (trace_start && !trace_busy) begin
        trace_held_address   <= trace_address;
        trace_held_words     <= trace_words;
        trace_request_toggle <= !trace_request_toggle;
        trace_busy           <= 1'b1;
      end else if (trace_busy && trace_answer_sync[1] == trace_request_toggle) begin
        trace_busy   <= 1'b0;
        trace_done   <= 1'b1;
        trace_status <= trace_held_status;
        trace_count  <= trace_held_count;
      end
    end

  // ==========================================================================
  // Trace readout master (core_clk)
  // ==========================================================================

  typedef enum logic [1:0] {TRACE_IDLE, TRACE_REQUEST, TRACE_ANSWER, TRACE_STREAM} trace_state_t;

  trace_state_t trace_state;
  logic [1:0]   trace_request_sync;
  logic [11:0]  trace_timer;
  logic [6:0]   trace_word_index;
  logic         trace_word_we;

  assign readout_address = trace_held_address;
  assign readout_words   = 16'(trace_held_words);

  // Words of a request cut by a reset of this crossing are still taken and
  // dropped, so the trace unit is never left holding a stream.
  assign trace_ready   = trace_state == TRACE_STREAM || trace_state == TRACE_IDLE;
  assign trace_word_we = trace_state == TRACE_STREAM && trace_valid;

  always_ff @(posedge core_clk or negedge trace_core_rst_n)
    if (!trace_core_rst_n) begin
      trace_state         <= TRACE_IDLE;
      trace_request_sync  <= 2'b00;
      trace_answer_toggle <= 1'b0;
      readout_valid       <= 1'b0;
      trace_timer         <= '0;
      trace_word_index    <= '0;
      trace_held_status   <= '0;
      trace_held_count    <= '0;
    end else begin
      trace_request_sync <= {trace_request_sync[0], trace_request_toggle};
      trace_timer        <= trace_timer + 1'b1;

      case (trace_state)
        TRACE_IDLE:
          if (trace_request_sync[1] != trace_answer_toggle) begin
            trace_timer      <= '0;
            trace_word_index <= '0;
            if (!trace_rst_n) begin
              trace_held_status   <= REPLY_TRACE_BUSY;
              trace_held_count    <= '0;
              trace_answer_toggle <= trace_request_sync[1];
            end else begin
              readout_valid <= 1'b1;
              trace_state   <= TRACE_REQUEST;
            end
          end

        // A trace unit that does not take the request is reported as absent,
        // and one that stops sending words as busy
        TRACE_REQUEST:
          if (!trace_rst_n) begin
            readout_valid       <= 1'b0;
            trace_held_status   <= REPLY_TRACE_BUSY;
            trace_held_count    <= '0;
            trace_answer_toggle <= trace_request_sync[1];
            trace_state         <= TRACE_IDLE;
          end else if (readout_ready) begin
            readout_valid <= 1'b0;
            trace_timer   <= '0;
            trace_state   <= TRACE_ANSWER;
          end else if (trace_timer == 12'(TRACE_TIMEOUT)) begin
            readout_valid       <= 1'b0;
            trace_held_status   <= REPLY_UNSUPPORTED;
            trace_held_count    <= '0;
            trace_answer_toggle <= trace_request_sync[1];
            trace_state         <= TRACE_IDLE;
          end

        TRACE_ANSWER:
          if (!trace_rst_n || (readout_answer_valid && readout_answer_refused)) begin
            trace_held_status   <= REPLY_TRACE_BUSY;
            trace_held_count    <= '0;
            trace_answer_toggle <= trace_request_sync[1];
            trace_state         <= TRACE_IDLE;
          end else if (readout_answer_valid) begin
            trace_timer <= '0;
            trace_state <= TRACE_STREAM;
          end else if (trace_timer == 12'(TRACE_TIMEOUT)) begin
            trace_held_status   <= REPLY_UNSUPPORTED;
            trace_held_count    <= '0;
            trace_answer_toggle <= trace_request_sync[1];
            trace_state         <= TRACE_IDLE;
          end

        TRACE_STREAM:
          if (!trace_rst_n || trace_timer == 12'(TRACE_TIMEOUT)) begin
            trace_held_status   <= REPLY_TRACE_BUSY;
            trace_held_count    <= '0;
            trace_answer_toggle <= trace_request_sync[1];
            trace_state         <= TRACE_IDLE;
          end else if (trace_valid) begin
            trace_timer      <= '0;
            trace_word_index <= trace_word_index + 1'b1;
            if (trace_last || trace_word_index == 7'(trace_held_words - 1'b1)) begin
              trace_held_status   <= REPLY_OK;
              trace_held_count    <= 8'(trace_word_index) + 1'b1;
              trace_answer_toggle <= trace_request_sync[1];
              trace_state         <= TRACE_IDLE;
            end
          end

        default:
          trace_state <= TRACE_IDLE;
      endcase
    end

  // ==========================================================================
  // Trace word buffer
  // ==========================================================================

  sram_sdp_2c #(.DEPTH(128), .WIDTH(32), .OUTPUT_REG(1'b1)) trace_word_buffer (
    .wr_clk  (core_clk),
    .wr_en   (trace_word_we),
    .wr_addr (trace_word_index),
    .wr_data (trace_data),
    .rd_clk  (eth_clk),
    .rd_en   (1'b1),
    .rd_addr (reply_raddr),
    .rd_data (trace_rdata)
  );

  // ==========================================================================
  // Reports and events
  // ==========================================================================

  logic        report_write_valid;
  logic [35:0] report_write_data;
  logic        report_write_ready;
  logic        report_commit;
  logic        report_drop;
  logic        report_valid;
  logic [35:0] report_data;
  logic        report_ready;

  eth_report report_writer (
    .clk                 (core_clk),
    .rst_n               (bus_rst_n),
    .datapath_rst_n      (core_rst_n),
    .res_valid           (res_valid),
    .res_data            (res_data),
    .res_last            (res_last),
    .res_ready           (res_ready),
    .loss_valid          (loss_valid),
    .loss_slot           (loss_slot),
    .loss_index          (loss_index),
    .loss_cause          (loss_cause),
    .relock_valid        (relock_valid),
    .relock_slot         (relock_slot),
    .reset_event_valid   (reset_event_valid),
    .reset_event_slot    (reset_event_slot),
    .reset_event_domains (reset_event_domains),
    .fifo_valid          (report_write_valid),
    .fifo_data           (report_write_data),
    .fifo_ready          (report_write_ready),
    .fifo_commit         (report_commit),
    .fifo_drop           (report_drop),
    .result_count        (stat_result_count),
    .event_count         (stat_event_count),
    .event_dropped       (stat_event_dropped),
    .record_malformed    (stat_record_malformed)
  );

  // The transmitter sends a report word every four clocks, so two queue
  // entries are enough. Only a dropped record drains more slowly.
  eth_cdc_fifo #(.DEPTH_LOG2(9), .WIDTH(36), .QUEUE_DEPTH(2)) report_buffer (
    .wr_clk    (core_clk),
    .wr_rst_n  (bus_rst_n),
    .wr_valid  (report_write_valid),
    .wr_data   (report_write_data),
    .wr_ready  (report_write_ready),
    .wr_commit (report_commit),
    .wr_drop   (report_drop),
    .rd_clk    (eth_clk),
    .rd_rst_n  (eth_rst_n),
    .rd_valid  (report_valid),
    .rd_data   (report_data),
    .rd_ready  (report_ready)
  );

  // ==========================================================================
  // Transmit
  // ==========================================================================

  eth_tx #(
    .MAC_ADDRESS (MAC_ADDRESS),
    .IP_ADDRESS  (IP_ADDRESS),
    .REPORT_PORT (REPORT_PORT)
  ) transmit (
    .clk               (eth_clk),
    .rst_n             (eth_rst_n),
    .report_valid      (report_valid),
    .report_data       (report_data),
    .report_ready      (report_ready),
    .arp_pending       (arp_pending),
    .arp_mac           (arp_mac),
    .arp_ip            (arp_ip),
    .arp_sent          (arp_sent),
    .reply_pending     (reply_pending),
    .reply_mac         (reply_mac),
    .reply_ip          (reply_ip),
    .reply_port        (reply_port),
    .reply_source_port (reply_source_port),
    .reply_type        (reply_type),
    .reply_status      (reply_status),
    .reply_sequence    (reply_sequence),
    .reply_count       (reply_count),
    .reply_trace       (reply_trace),
    .reply_echo        (reply_echo),
    .echo_checksum     (echo_checksum),
    .echo_identifier   (echo_identifier),
    .echo_sequence     (echo_sequence),
    .reply_sent        (reply_sent),
    .reply_raddr       (reply_raddr),
    .reply_rdata       (reply_rdata),
    .host_valid        (host_valid),
    .host_mac          (host_mac),
    .host_ip           (host_ip),
    .host_port         (host_port),
    .tx_en             (tx_en),
    .tx_data           (txd)
  );

  // ==========================================================================
  // Receive counters into core_clk
  // ==========================================================================

  // Each counter steps by one, so its Gray code crosses on two flops. Echo
  // requests longer than the echo buffer are counted on eth_clk and added to
  // the MAC's dropped frames.
  logic [15:0] echo_drop_count;
  logic [15:0] echo_drop_gray;
  logic [15:0] echo_drop_meta;
  logic [15:0] echo_drop_sync;
  logic [15:0] rx_good_gray;
  logic [15:0] rx_crc_error_gray;
  logic [15:0] rx_dropped_gray;
  logic [15:0] good_meta;
  logic [15:0] good_sync;
  logic [15:0] crc_error_meta;
  logic [15:0] crc_error_sync;
  logic [15:0] dropped_meta;
  logic [15:0] dropped_sync;

  function automatic logic [15:0] to_gray(input logic [15:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [15:0] from_gray(input logic [15:0] value);
    logic [15:0] result;
    result[15] = value[15];
    for (int i = 14; i >= 0; i--)
      result[i] = result[i + 1] ^ value[i];
    return result;
  endfunction

  always_ff @(posedge rx_clk or negedge rx_rst_n)
    if (!rx_rst_n) begin
      rx_good_gray      <= '0;
      rx_crc_error_gray <= '0;
      rx_dropped_gray   <= '0;
    end else begin
      rx_good_gray      <= to_gray(rx_good);
      rx_crc_error_gray <= to_gray(rx_crc_error);
      rx_dropped_gray   <= to_gray(rx_dropped);
    end

  always_ff @(posedge eth_clk or negedge eth_rst_n)
    if (!eth_rst_n) begin
      echo_drop_count <= '0;
      echo_drop_gray  <= '0;
    end else begin
      echo_drop_count <= echo_drop_count + 16'(echo_dropped);
      echo_drop_gray  <= to_gray(echo_drop_count);
    end

  always_ff @(posedge core_clk or negedge bus_rst_n)
    if (!bus_rst_n) begin
      echo_drop_meta    <= '0;
      echo_drop_sync    <= '0;
      good_meta         <= '0;
      good_sync         <= '0;
      crc_error_meta    <= '0;
      crc_error_sync    <= '0;
      dropped_meta      <= '0;
      dropped_sync      <= '0;
      stat_rx_good      <= '0;
      stat_rx_crc_error <= '0;
      stat_rx_dropped   <= '0;
    end else begin
      good_meta         <= rx_good_gray;
      good_sync         <= good_meta;
      crc_error_meta    <= rx_crc_error_gray;
      crc_error_sync    <= crc_error_meta;
      dropped_meta      <= rx_dropped_gray;
      dropped_sync      <= dropped_meta;
      echo_drop_meta    <= echo_drop_gray;
      echo_drop_sync    <= echo_drop_meta;
      stat_rx_good      <= from_gray(good_sync);
      stat_rx_crc_error <= from_gray(crc_error_sync);
      stat_rx_dropped   <= from_gray(dropped_sync) + from_gray(echo_drop_sync);
    end

  // ==========================================================================
  // MDIO
  // ==========================================================================

  eth_mdio management (
    .clk      (core_clk),
    .rst_n    (bus_rst_n),
    .start    (mdio_start),
    .read     (mdio_read),
    .phy      (mdio_phy),
    .phy_register (mdio_register),
    .wdata    (mdio_wdata),
    .busy     (mdio_busy),
    .rdata    (mdio_rdata),
    .mdc      (mdc),
    .mdio_out (mdio_out),
    .mdio_oe  (mdio_oe),
    .mdio_in  (mdio_in)
  );

endmodule

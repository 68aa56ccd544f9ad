// ============================================================================
// eth_cdc_fifo.sv : dual-clock FIFO with commit, reset as a unit
// ============================================================================

module eth_cdc_fifo #(
  parameter int DEPTH_LOG2  = 9,
  parameter int WIDTH       = 36,
  parameter int QUEUE_DEPTH = 4
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_valid,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_ready,
  input  logic             wr_commit,
  input  logic             wr_drop,

  input  logic             rd_clk,
  input  logic             rd_rst_n,
  output logic             rd_valid,
  output logic [WIDTH-1:0] rd_data,
  input  logic             rd_ready
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  typedef logic [DEPTH_LOG2:0] pointer_t;

  function automatic pointer_t to_gray(input pointer_t value);
    return value ^ (value >> 1);
  endfunction

  function automatic pointer_t from_gray(input pointer_t value);
    pointer_t result;
    result[DEPTH_LOG2] = value[DEPTH_LOG2];
    for (int i = DEPTH_LOG2 - 1; i >= 0; i--)
      result[i] = result[i + 1] ^ value[i];
    return result;
  endfunction

  // ==========================================================================
  // Reset as a unit
  // ==========================================================================

  // Either reset clears both ends at once, and each end leaves reset only
  // after both inputs are released, so the pointers can never disagree.
  logic pair_rst_n;
  logic wr_side_rst_n;
  logic rd_side_rst_n;

  assign pair_rst_n = wr_rst_n & rd_rst_n;

  eth_reset_sync wr_reset (.clk(wr_clk), .rst_in_n(pair_rst_n), .rst_out_n(wr_side_rst_n));
  eth_reset_sync rd_reset (.clk(rd_clk), .rst_in_n(pair_rst_n), .rst_out_n(rd_side_rst_n));

  // ==========================================================================
  // Write side
  // ==========================================================================

  pointer_t rd_ptr;
  pointer_t rd_gray;
  pointer_t wr_gray_meta;
  pointer_t wr_gray_sync;
  pointer_t wr_ptr_seen;
  logic     out_valid;
  pointer_t wr_ptr;
  pointer_t commit_ptr;
  pointer_t publish_ptr;
  pointer_t publish_gray;
  pointer_t rd_gray_meta;
  pointer_t rd_gray_sync;
  pointer_t rd_ptr_seen;
  logic     write;

  pointer_t wr_ptr_next;
  logic     room;

  // The room flag comes from registers only. It keeps one word spare for the
  // write that may happen while it settles, and an old read pointer can only
  // understate the free space.
  assign write       = wr_valid && wr_ready;
  assign wr_ready    = room;
  assign wr_ptr_next = wr_drop ? commit_ptr : wr_ptr + pointer_t'(write);

  always_ff @(posedge wr_clk or negedge wr_side_rst_n)
    if (!wr_side_rst_n) begin
      wr_ptr       <= '0;
      commit_ptr   <= '0;
      publish_ptr  <= '0;
      publish_gray <= '0;
      rd_gray_meta <= '0;
      rd_gray_sync <= '0;
      rd_ptr_seen  <= '0;
      room         <= 1'b0;
    end else begin
      rd_gray_meta <= rd_gray;
      rd_gray_sync <= rd_gray_meta;
      rd_ptr_seen  <= from_gray(rd_gray_sync);
      wr_ptr       <= wr_ptr_next;
      room         <= pointer_t'(wr_ptr - rd_ptr_seen) < pointer_t'(DEPTH - 1);

      if (wr_commit && !wr_drop)
        commit_ptr <= wr_ptr + pointer_t'(write);

      // Publish one word per cycle so that the Gray code moves by one bit
      if (publish_ptr != commit_ptr) begin
        publish_ptr  <= publish_ptr + 1'b1;
        publish_gray <= to_gray(publish_ptr + 1'b1);
      end
    end

  // ==========================================================================
  // Read side
  // ==========================================================================

  // The RAM uses its output register, so a word reaches ram_data two clocks
  // after its fetch and is overwritten two clocks after the next one. Every
  // fetched word is therefore moved into a small queue whose entry 0 is the
  // FIFO head. A fetch claims a queue entry in advance and the pop returns it.
  // A word holds its credit for four clocks, so four entries sustain one word
  // a clock and two entries one word every two clocks. Both terms of the
  // fetch are registers.

  logic             fetch;
  logic             pop;
  logic             available;
  logic [2:0]       credits;
  logic [1:0]       fetch_age;
  logic [2:0]       queue_count;
  logic [WIDTH-1:0] queue [QUEUE_DEPTH];
  logic [WIDTH-1:0] ram_data;

  assign rd_valid = out_valid;
  assign rd_data  = queue[0];
  assign pop      = out_valid && rd_ready;
  assign fetch    = available && credits != 3'd0;

  always_ff @(posedge rd_clk or negedge rd_side_rst_n)
    if (!rd_side_rst_n) begin
      rd_ptr       <= '0;
      rd_gray      <= '0;
      out_valid    <= 1'b0;
      available    <= 1'b0;
      credits      <= 3'(QUEUE_DEPTH);
      fetch_age    <= '0;
      queue_count  <= '0;
      wr_gray_meta <= '0;
      wr_gray_sync <= '0;
      wr_ptr_seen  <= '0;
    end else begin
      wr_gray_meta <= publish_gray;
      wr_gray_sync <= wr_gray_meta;
      wr_ptr_seen  <= from_gray(wr_gray_sync);

      if (fetch) begin
        rd_ptr  <= rd_ptr + 1'b1;
        rd_gray <= to_gray(rd_ptr + 1'b1);
      end
      available <= fetch ? pointer_t'(rd_ptr + 1'b1) != wr_ptr_seen : rd_ptr != wr_ptr_seen;
      credits   <= credits - 3'(fetch) + 3'(pop);
      fetch_age <= {fetch_age[0], fetch};

      queue_count <= queue_count + 3'(fetch_age[1]) - 3'(pop);
      out_valid   <= queue_count + 3'(fetch_age[1]) - 3'(pop) != 3'd0;
    end

  // Queue entries, shifted towards the head on a pop
  always_ff @(posedge rd_clk or negedge rd_side_rst_n)
    if (!rd_side_rst_n) begin
      for (int entry = 0; entry < QUEUE_DEPTH; entry++)
        queue[entry] <= '0;
    end else begin
      for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
        if (pop) begin
          if (fetch_age[1] && 3'(entry + 1) == queue_count)
            queue[entry] <= ram_data;
          else if (entry < QUEUE_DEPTH - 1)
            queue[entry] <= queue[entry + 1];
        end else if (fetch_age[1] && 3'(entry) == queue_count) begin
          queue[entry] <= ram_data;
        end
      end
    end

  // ==========================================================================
  // Storage
  // ==========================================================================

  sram_sdp_2c #(.DEPTH(DEPTH), .WIDTH(WIDTH), .OUTPUT_REG(1'b1)) storage (
    .wr_clk  (wr_clk),
    .wr_en   (write),
    .wr_addr (wr_ptr[DEPTH_LOG2-1:0]),
    .wr_data (wr_data),
    .rd_clk  (rd_clk),
    .rd_en   (fetch),
    .rd_addr (rd_ptr[DEPTH_LOG2-1:0]),
    .rd_data (ram_data)
  );

endmodule

module mvr_view_sequencer (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        test_mode,
  input  logic        adm_valid,
  input  logic [7:0]  adm_meshlet,
  input  logic        adm_follow,
  output logic        room,
  output logic        clear_valid,
  output logic [1:0]  clear_slot,
  output logic [31:0] slot_meshlet,
  input  logic [19:0] slot_rows,
  input  logic [3:0]  slot_done,
  input  logic [7:0]  slot_last_count,
  input  logic        row_write,
  output logic        vertex_read,
  output logic [5:0]  vertex_read_address,
  input  logic [5:0]  compact_sequence,
  input  logic [6:0]  compact_written,
  input  logic [3:0]  compacted,
  input  logic        finished,
  input  logic [6:0]  finished_count,
  output logic        store_read,
  output logic [6:0]  store_read_address,
  output logic        desc_read_valid,
  output logic [5:0]  desc_read_index,
  input  logic        desc_read_done,
  input  logic [20:0] desc_read_data,
  output logic        offer_kind,
  output logic        commit,
  output logic [2:0]  quarter_load,
  output logic        port_valid,
  input  logic        port_ready,
  output logic        port_kind,
  output logic [4:0]  port_count,
  output logic        port_first,
  output logic        port_last,
  output logic [7:0]  port_meshlet
);

  // local reset copies: the vertex stream and landing stage, and the rest
  logic [1:0] reset_copy_n;
  logic       stream_rst_n;
  logic       table_rst_n;

  logic [2-1:0] reset_copy_n_q;

  for (genvar copy = 0; copy < 2; copy++) begin : g_reset_copy
    (* keep *) always_ff @(posedge core_clk) begin
      reset_copy_n_q[copy] <= rst_n;
    end
  end

  assign reset_copy_n = test_mode ? {2{rst_n}} : reset_copy_n_q;

  assign stream_rst_n = reset_copy_n[0];
  assign table_rst_n = reset_copy_n[1];

  // slot and region table, allocated in ring order; sequence numbers count this view's meshlets
  logic [5:0] allocate_sequence;
  logic [2:0] live;
  logic [7:0] meshlet [4];
  logic       release_region;

  logic [5:0] fill_sequence;
  logic [1:0] fill_region;
  logic       fill_allocated;
  logic       ahead_allocated;

  assign fill_region = fill_sequence[1:0];
  assign fill_allocated = live != 3'd0;
  assign ahead_allocated = live > 3'd1;

  // The room bit is formed for both outcomes of a region release and chosen by the release, which
  // follows the port's ready late in the cycle, so only a select lies between the port and the register.
  logic [2:0] live_admitted;
  logic       room_held;
  logic       room_freed;

  assign live_admitted = live + 3'(adm_valid);
  assign room_held = live_admitted != 3'd4;
  assign room_freed = live_admitted != 3'd5;

  always_ff @(posedge core_clk) begin
    if (!table_rst_n) begin
      allocate_sequence <= '0;
      live <= '0;
      room <= 1'b0;
    end else begin
      if (adm_valid) begin
        allocate_sequence <= allocate_sequence + 6'd1;
      end
      live <= live_admitted - 3'(release_region);
      room <= release_region ? room_freed : room_held;
    end
  end

  logic [3:0] follows;

  always_ff @(posedge core_clk) begin
    if (adm_valid) begin
      meshlet[allocate_sequence[1:0]] <= adm_meshlet;
      follows[allocate_sequence[1:0]] <= adm_follow;
    end
  end

  assign clear_valid = adm_valid;
  assign clear_slot = allocate_sequence[1:0];

  for (genvar slot = 0; slot < 4; slot++) begin : g_meshlet
    assign slot_meshlet[8*slot +: 8] = meshlet[slot];
  end

  // landing register: the beat offered in the cycle before
  logic       land_valid;
  logic       land_kind;
  logic       land_rewind;
  logic       land_sequence_kind;
  logic [5:0] land_sequence;
  logic [3:0] land_row;
  logic       land_first;
  logic       land_last;
  logic [4:0] land_count;
  logic [7:0] land_vertex_meshlet;
  logic [7:0] land_triangle_meshlet;
  logic       land_release;
  logic       port_free;
  logic       fail;

  assign port_free = !port_valid || port_ready;
  assign commit = land_valid && port_free;
  assign fail = land_valid && !commit;

  // vertex stream
  logic [5:0] vertex_sequence;
  logic [3:0] vertex_slot_copy;
  logic [1:0] vertex_slot_table;
  logic [5:0] vertex_sequence_next;
  logic       vertex_allocated;
  logic [3:0] vertex_row;
  logic [4:0] vertex_rows;
  logic [5:0] vertex_distance;
  logic       vertex_ready;
  logic       vertex_last;
  logic       vertex_skip;
  logic [1:0] vertex_last_count;

  assign vertex_rows = slot_rows[5*vertex_slot_table +: 5];
  assign vertex_last_count = slot_last_count[2*vertex_slot_copy[1:0] +: 2];
  // the triangle stream counts as past its region once the region's last beat is landing
  logic       triangle_landing;
  logic [5:0] triangle_sequence;

  assign triangle_sequence = fill_sequence + 6'(triangle_landing && land_last);
  assign vertex_allocated = vertex_sequence != allocate_sequence;
  assign vertex_distance = vertex_sequence - triangle_sequence;

  // vertex beats of m wait for the triangle beats of every meshlet before m - 1, also of m - 1 when
  // the view dropped it
  logic vertex_order;

  assign vertex_order = vertex_distance == 6'd0 || (vertex_distance == 6'd1 && follows[vertex_slot_table]);
  // a slot's newest row waits for the end of its meshlet, which can come later, to know whether it is the last
  assign vertex_ready = vertex_allocated && {1'b0, vertex_row} < vertex_rows
                        && ({1'b0, vertex_row} + 5'd1 < vertex_rows || slot_done[vertex_slot_table])
                        && vertex_order && !row_write;
  assign vertex_last = slot_done[vertex_slot_table] && {1'b0, vertex_row} + 5'd1 == vertex_rows;
  assign vertex_skip = vertex_allocated && slot_done[vertex_slot_table] && vertex_rows == 5'd0;

  // triangle stream: quarters 0 to 2 are assembled, quarter 3 is read in the cycle of the offer
  logic       fill_have;
  logic [2:0] fill_group;
  logic [1:0] fill_issued;
  logic       fill_first;
  logic       fill_last;
  logic [4:0] fill_count;
  logic       triangle_ready;

  assign triangle_ready = fill_have && fill_issued == 2'd3 && vertex_sequence != fill_sequence
                          && !triangle_landing && !vertex_ready;

  // offer
  logic offer_vertex;
  logic offer_triangle;
  logic offer_valid;

  assign offer_vertex = vertex_ready;
  assign offer_triangle = triangle_ready;
  assign offer_valid = offer_vertex || offer_triangle;
  assign offer_kind = offer_triangle;

  assign vertex_read = offer_vertex;
  assign vertex_read_address = {vertex_slot_copy[1:0], vertex_row};

  always_comb begin
    if (fail && !land_sequence_kind) begin
      vertex_sequence_next = land_sequence;
    end else if (!fail && ((offer_vertex && vertex_last) || vertex_skip)) begin
      vertex_sequence_next = vertex_sequence + 6'd1;
    end else begin
      vertex_sequence_next = vertex_sequence;
    end
  end

  // A failed landing cancels the offer of the same cycle and rewinds the vertex stream, so every
  // beat reaches the port in offer order.
  // A landing triangle beat, and one that ends its meshlet, are registered on their own, so that the
  // port's ready meets only an AND on its way to the slot table and the triangle stream.
  always_ff @(posedge core_clk) begin
    if (!stream_rst_n) begin
      vertex_sequence <= '0;
      vertex_row <= '0;
      land_valid <= 1'b0;
      triangle_landing <= 1'b0;
      land_release <= 1'b0;
    end else begin
      land_valid <= offer_valid && !fail;
      triangle_landing <= offer_triangle && !fail;
      land_release <= offer_triangle && !fail && fill_last;
      vertex_sequence <= vertex_sequence_next;
      if (fail && !land_rewind) begin
        vertex_row <= land_row;
      end else if (!fail && offer_vertex && vertex_last) begin
        vertex_row <= '0;
      end else if (!fail && offer_vertex) begin
        vertex_row <= vertex_row + 4'd1;
      end
    end
  end

  // Two copies of the slot number: for the landing fields and the read address, and for the slot tables.
  // They count on their own, from the rewind copy of the landing kind, to keep loads off the pointer.
  logic [1:0] slot_next;

  always_comb begin
    if (fail && !land_rewind) begin
      slot_next = land_sequence[1:0];
    end else if (!fail && ((offer_vertex && vertex_last) || vertex_skip)) begin
      slot_next = vertex_slot_copy[1:0] + 2'd1;
    end else begin
      slot_next = vertex_slot_copy[1:0];
    end
  end

  (* keep *) always_ff @(posedge core_clk) begin
    if (!stream_rst_n) begin
      vertex_slot_copy <= '0;
    end else begin
      vertex_slot_copy <= {2{slot_next}};
    end
  end

  assign vertex_slot_table = vertex_slot_copy[3:2];

  (* keep *) always_ff @(posedge core_clk) begin
    land_kind <= offer_triangle;
  end

  // copies of the landing kind for the sequence rewind and the row rewind
  (* keep *) always_ff @(posedge core_clk) begin
    land_sequence_kind <= offer_triangle;
  end

  (* keep *) always_ff @(posedge core_clk) begin
    land_rewind <= offer_triangle;
  end

  always_ff @(posedge core_clk) begin
    land_sequence <= vertex_sequence;
    land_row <= vertex_row;
    if (offer_triangle) begin
      land_first <= fill_first;
      land_last <= fill_last;
      land_count <= fill_count;
    end else begin
      land_first <= vertex_row == 4'd0;
      land_last <= vertex_last;
      land_count <= (vertex_last && vertex_last_count != 2'd0) ? {3'd0, vertex_last_count} : 5'd4;
    end
  end

  // Both meshlet numbers are landed and the landing kind picks one at the port, which keeps the
  // offer decision off the meshlet table's read.
  always_ff @(posedge core_clk) begin
    land_triangle_meshlet <= meshlet[fill_region];
    land_vertex_meshlet <= meshlet[vertex_slot_copy[1:0]];
  end

  // port register; its valid bit takes the reset two stages ahead of the rest, so the port is quiet as
  // soon as the core reset takes effect
  always_ff @(posedge core_clk) begin
    if (!port_rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= commit || (port_valid && !port_ready);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!stream_rst_n) begin
      port_kind <= 1'b0;
      port_count <= '0;
      port_first <= 1'b0;
      port_last <= 1'b0;
      port_meshlet <= '0;
    end else if (commit) begin
      port_kind <= land_kind;
      port_count <= land_count;
      port_first <= land_first;
      port_last <= land_last;
      port_meshlet <= land_kind ? land_triangle_meshlet : land_vertex_meshlet;
    end
  end

  // survivor counts of the fill region and of the region after it, from their descriptors
  logic       count_known;
  logic [6:0] count_value;
  logic [3:0] count_groups;
  logic       ahead_known;
  logic [6:0] ahead_value;
  logic [3:0] ahead_groups;
  logic [5:0] ahead_sequence;

  assign count_groups = (count_value == 7'd0) ? 4'd1 : 4'((8'(count_value) + 8'd15) >> 4);
  assign ahead_groups = (ahead_value == 7'd0) ? 4'd1 : 4'((8'(ahead_value) + 8'd15) >> 4);
  assign ahead_sequence = fill_sequence + 6'd1;

  // group availability: a full group once a record after it is written, any group once the count is known
  logic       start_available;
  logic       start_last;
  logic [4:0] start_count;
  logic [2:0] next_group;
  logic [5:0] next_sequence;
  logic       next_available;
  logic       next_last;
  logic [4:0] next_count;
  logic       ahead_early;
  logic       same_early;

  assign start_available = fill_allocated
                           && (count_known ? {1'b0, fill_group} < count_groups
                                           : compact_sequence == fill_sequence
                                             && {1'b0, compact_written} >= {1'b0, fill_group, 4'd0} + 8'd17);
  assign start_last = count_known && {1'b0, fill_group} + 4'd1 == count_groups;
  assign start_count = start_last ? 5'(count_value - {fill_group, 4'd0}) : 5'd16;

  assign next_group = fill_last ? 3'd0 : fill_group + 3'd1;
  assign next_sequence = fill_last ? ahead_sequence : fill_sequence;
  assign ahead_early = compact_sequence == ahead_sequence && compact_written >= 7'd17;
  assign same_early = compact_sequence == fill_sequence
                      && {1'b0, compact_written} >= {1'b0, next_group, 4'd0} + 8'd17;

  always_comb begin
    if (fill_last) begin
      next_available = ahead_allocated && (ahead_known || ahead_early);
      next_last = ahead_known && ahead_groups == 4'd1;
      next_count = next_last ? 5'(ahead_value) : 5'd16;
    end else begin
      next_available = count_known ? {1'b0, next_group} < count_groups : same_early;
      next_last = count_known && {1'b0, next_group} + 4'd1 == count_groups;
      next_count = next_last ? 5'(count_value - {next_group, 4'd0}) : 5'd16;
    end
  end

  // store reads: a group start, the next quarter, or the first quarter of the next group in the
  // cycle in which the assembled group lands, kept only if that landing is taken
  logic       start_read;
  logic       continue_read;
  logic       early_read;
  logic       read_live;
  logic [1:0] read_quarter;

  assign start_read = !fill_have && start_available;
  assign continue_read = fill_have && fill_issued != 2'd0 && fill_issued != 2'd3;
  assign early_read = triangle_landing && next_available;
  assign release_region = land_release && port_free;

  assign store_read = start_read || continue_read || offer_triangle || early_read;
  assign store_read_address = start_read     ? {fill_region, fill_group, 2'd0}
                            : continue_read  ? {fill_region, fill_group, fill_issued}
                            : offer_triangle ? {fill_region, fill_group, 2'd3}
                                             : {next_sequence[1:0], next_group, 2'd0};

  // The count comes from the compaction when the stream is still on the meshlet at its flush, and
  // from the descriptor RAM when the flush came earlier. This keeps the RAM read off the full-rate path.
  logic local_count;
  logic desc_to_count;
  logic desc_to_ahead;
  logic take_count;
  logic take_ahead;
  logic [6:0] take_count_value;

  assign local_count = finished && fill_sequence == compact_sequence - 6'd1;
  assign desc_to_count = desc_read_done && desc_read_index == fill_sequence;
  assign desc_to_ahead = desc_read_done && desc_read_index == ahead_sequence;
  assign take_count = desc_to_count || local_count;
  assign take_ahead = desc_to_ahead;
  assign take_count_value = desc_to_count ? desc_read_data[14:8] : finished_count;

  always_ff @(posedge core_clk) begin
    if (!table_rst_n) begin
      fill_sequence <= '0;
      fill_group <= '0;
      fill_have <= 1'b0;
      fill_issued <= '0;
      read_live <= 1'b0;
      count_known <= 1'b0;
      ahead_known <= 1'b0;
    end else begin
      read_live <= start_read || continue_read || (early_read && commit);
      if (triangle_landing && port_free) begin
        fill_sequence <= next_sequence;
        fill_group <= next_group;
        fill_have <= early_read;
        fill_issued <= early_read ? 2'd1 : 2'd0;
      end else if (start_read) begin
        fill_have <= 1'b1;
        fill_issued <= 2'd1;
      end else if (continue_read) begin
        fill_issued <= fill_issued + 2'd1;
      end
      if (release_region) begin
        count_known <= ahead_known || take_ahead;
        ahead_known <= 1'b0;
      end else begin
        count_known <= count_known || take_count;
        ahead_known <= ahead_known || take_ahead;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    read_quarter <= store_read_address[1:0];
    if (triangle_landing && port_free) begin
      fill_first <= fill_last;
      fill_last <= next_last;
      fill_count <= next_count;
    end else if (start_read) begin
      fill_first <= fill_group == 3'd0;
      fill_last <= start_last;
      fill_count <= start_count;
    end
    if (release_region) begin
      count_value <= take_ahead ? desc_read_data[14:8] : ahead_value;
    end else if (take_count) begin
      count_value <= take_count_value;
    end
    if (take_ahead) begin
      ahead_value <= desc_read_data[14:8];
    end
  end

  for (genvar quarter = 0; quarter < 3; quarter++) begin : g_quarter
    assign quarter_load[quarter] = read_live && read_quarter == 2'(quarter);
  end

  // descriptor reads, once a region is compacted; the index holds while a read is pending
  logic desc_need_count;
  logic desc_need_ahead;

  assign desc_need_count = fill_allocated && compacted[fill_region] && !count_known;
  assign desc_need_ahead = ahead_allocated && compacted[ahead_sequence[1:0]] && !ahead_known;

  always_ff @(posedge core_clk) begin
    if (!table_rst_n) begin
      desc_read_valid <= 1'b0;
    end else if (desc_read_done) begin
      desc_read_valid <= 1'b0;
    end else if (!desc_read_valid && (desc_need_count || desc_need_ahead)) begin
      desc_read_valid <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!desc_read_valid) begin
      desc_read_index <= desc_need_count ? fill_sequence : ahead_sequence;
    end
  end

  // checks
  // checks start after eight cycles in reset, since the power-up state is arbitrary
  /* verilator lint_off PROCASSINIT */
  logic [3:0] reset_cycles = 4'd0;
  logic       checks_on = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge core_clk) begin
    if (table_rst_n) begin
      reset_cycles <= 4'd0;
    end else if (reset_cycles != 4'd8) begin
      reset_cycles <= reset_cycles + 4'd1;
    end
    if (reset_cycles == 4'd8) begin
      checks_on <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (table_rst_n && checks_on) begin
      assert (!adm_valid || live != 3'd4)
        else $error("meshlet admitted without room");
      assert (!desc_read_done || desc_read_data[7:0] == meshlet[desc_read_index[1:0]])
        else $error("descriptor of another meshlet");
      assert (!desc_read_done || desc_read_data[20:15] == desc_read_index)
        else $error("descriptor of another sequence number");
      assert (!desc_read_done || desc_to_count || desc_to_ahead)
        else $error("descriptor read for no region in use");
      assert (!(vertex_read && row_write))
        else $error("vertex read in a write cycle");
      assert (triangle_landing == (land_valid && land_kind))
        else $error("triangle landing register differs from the landing kind");
      assert (land_release == (land_valid && land_kind && land_last))
        else $error("release register differs from the landing fields");
    end
  end

endmodule

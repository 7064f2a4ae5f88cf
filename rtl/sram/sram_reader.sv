// ============================================================================
// sram_reader.sv -- per-track direct reader of the SRAM ring
// ============================================================================

module sram_reader
  import irc_pkg::sample_t;
#(
  parameter int ENTRY_LOG2 = 4
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                path_ready,
  input  logic                path_flush,

  // slot in, the cycle after the input strobe
  input  logic                slot_strobe,
  input  logic [19:0]         slot_base,
  input  logic [17:0]         window,
  input  logic                realign,

  // slot out, three cycles later
  output logic [ENTRY_LOG2:0] slot_entry,
  output logic                slot_first,
  output logic [1:0]          slot_lane,
  output logic                slot_valid,

  // request
  output logic                request_valid,
  output logic [17:0]         request_addr,
  input  logic                request_issue,

  // response, and the address that the stage holds next cycle
  input  logic                response_valid,
  input  logic [17:0]         response_addr,
  input  logic [35:0]         response_word,
  input  logic                response_load,
  input  logic [17:0]         response_next_addr,
  output logic                response_ready,
  output logic                response_drop,
  output logic                response_stray,

  // line input, three cycles after use_strobe
  input  logic                use_strobe,
  input  logic [ENTRY_LOG2:0] use_entry,
  input  logic                use_first,
  input  logic [1:0]          use_lane,
  input  logic                use_valid,
  output sample_t             line,
  output logic                line_invalid
);

  localparam int ENTRIES  = 2 ** ENTRY_LOG2;
  localparam int REQUESTS = 4;

  typedef logic [ENTRY_LOG2:0] pointer_t;

  // ---------------------------------------------------------------- window and realignment
  // A sample is valid when the slots counted from the last realignment
  // reach 512 + w. The count starts at -511 and is compared with w before
  // this slot's increment, so no adder is needed. It stops at 2^18, far
  // beyond the largest window.
  localparam logic [19:0] SINCE_START = -20'sd511;

  logic [19:0] since;
  logic        since_full;
  logic [19:0] position;

  assign position   = slot_base - {2'b00, window};
  assign since_full = !since[19] && since[18];

  logic        stage_strobe;
  logic [19:0] stage_position;
  logic        stage_valid;
  logic        stage_needed;

  // A word is fetched only when its last sample can be valid, so no read
  // goes to a word that holds nothing newer than the realignment. The sum
  // and its compare with the window are a cycle apart, because the window,
  // the lane, the sum and the compare are three carry chains in a row.
  logic [19:0] since_ahead, stage_ahead;
  logic [17:0] stage_window;
  logic        stage_realign;

  assign since_ahead  = since + {18'd0, ~position[1:0]};
  assign stage_needed = !stage_realign && !stage_ahead[19] && stage_ahead[18:0] >= {1'b0, stage_window};

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      since        <= SINCE_START;
      stage_strobe <= 1'b0;
    end else begin
      stage_strobe <= slot_strobe;
      if (slot_strobe)
        since <= realign ? SINCE_START : since + 20'(!since_full);
    end

  always_ff @(posedge clk)
    if (slot_strobe) begin
      stage_position <= position;
      stage_valid    <= !realign && !since[19] && since[18:0] >= {1'b0, window};
      stage_ahead    <= since_ahead;
      stage_window   <= window;
      stage_realign  <= realign;
    end

  // ---------------------------------------------------------------- entry allocation
  // A slot reuses the word of the slot before it or asks for a new one. A
  // window step inside a slot group can ask in three slots in a row, and two
  // interval starts within the slot line in four. The allocation is decided
  // into a register, because it selects the request buffer's input.
  logic        hit_strobe;
  logic [17:0] hit_addr, last_addr;
  logic [1:0]  hit_lane;
  logic        hit_valid;
  logic        last_held;
  pointer_t    last_entry;
  pointer_t    alloc_ptr;
  logic        allocate, issue, request_new;
  logic [REQUESTS-1:0] buffer_used;

  // The word compare is kept as nine two-bit compares, because synthesis
  // otherwise chains it six LUTs deep.
  (* keep *) logic [8:0] same_pair;

  for (genvar pair = 0; pair < 9; pair++) begin : g_same
    assign same_pair[pair] = stage_position[2 + 2 * pair +: 2] == last_addr[2 * pair +: 2];
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      hit_strobe <= 1'b0;
      allocate   <= 1'b0;
    end else begin
      hit_strobe <= stage_strobe;
      allocate   <= stage_strobe && stage_needed && !(last_held && &same_pair);
    end

  always_ff @(posedge clk)
    if (stage_strobe) begin
      hit_addr  <= stage_position[19:2];
      hit_lane  <= stage_position[1:0];
      hit_valid <= stage_valid;
    end

  assign issue       = path_ready && !buffer_used[REQUESTS-1];
  assign request_new = allocate && issue;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      last_entry <= '0;
      last_held  <= 1'b0;
      alloc_ptr  <= '0;
    end else begin
      if (allocate) begin
        last_entry <= alloc_ptr;
        last_held  <= 1'b1;
        alloc_ptr  <= alloc_ptr + 1'b1;
      end
      if (path_flush)
        last_held <= 1'b0;
    end

  // The entry, lane and valid bits travel in the slot line, which no reset
  // clears, and are read back only for slots that entered it.
  always_ff @(posedge clk) begin
    if (hit_strobe) begin
      slot_entry <= allocate ? alloc_ptr : last_entry;
      slot_first <= allocate;
      slot_lane  <= hit_lane;
      slot_valid <= hit_valid;
    end
    if (allocate)
      last_addr <= hit_addr;
  end

  // Every issued request joins the list of requests awaiting a word.
  logic [ENTRY_LOG2:0] list_head, list_tail;
  logic [22:0]         await_list [ENTRIES];

  always_ff @(posedge clk)
    if (request_new)
      await_list[list_tail[ENTRY_LOG2-1:0]] <= {alloc_ptr, hit_addr};

  // ---------------------------------------------------------------- request buffer
  // Every request is written into a ring of REQUESTS entries, and the oldest
  // is copied into the head register that the scan reads. The head loads
  // either the new address or the entry after it in the ring, chosen by the
  // fill alone, so both enables and data are two LUTs deep. A request that
  // finds the buffer full is refused.
  logic [REQUESTS-1:0][17:0] buffer_addr;
  logic [REQUESTS-1:0]       write_slot, next_slot;
  logic [17:0]               head_addr, next_addr;

  assign request_valid = buffer_used[0];
  assign request_addr  = head_addr;

  // The fill and the pointers are set while the path is not ready, which
  // every corr reset also causes, so they need no reset of their own.
  always_ff @(posedge clk)
    if (!path_ready) begin
      buffer_used <= '0;
      write_slot  <= REQUESTS'(1);
      next_slot   <= REQUESTS'(2);
    end else begin
      case ({request_new, request_issue})
        2'b01:   buffer_used <= buffer_used >> 1;
        2'b10:   buffer_used <= {buffer_used[REQUESTS-2:0], 1'b1};
        default: ;
      endcase
      if (request_new)
        write_slot <= {write_slot[REQUESTS-2:0], write_slot[REQUESTS-1]};
      if (request_issue)
        next_slot <= {next_slot[REQUESTS-2:0], next_slot[REQUESTS-1]};
    end

  always_ff @(posedge clk)
    for (int entry = 0; entry < REQUESTS; entry++)
      if (allocate && !buffer_used[REQUESTS-1] && write_slot[entry])
        buffer_addr[entry] <= hit_addr;

  always_comb begin
    next_addr = '0;
    for (int entry = 0; entry < REQUESTS; entry++)
      if (next_slot[entry])
        next_addr = next_addr | buffer_addr[entry];
  end

  always_ff @(posedge clk)
    if (request_issue || (allocate && !buffer_used[0]))
      head_addr <= buffer_used[1] ? next_addr : hit_addr;

  // ---------------------------------------------------------------- responses
  // Responses return in issue order. Each is compared with the oldest
  // issued request that has not had its response. When that request's slot
  // has already passed, its word is late and dropped, so a late word can
  // never land on a later request that shares its address. Any other
  // address means that a response was lost, after which no later one could
  // match, so it is reported as stray and the path is reset.
  pointer_t    await_entry, consumed_ptr;
  logic        await_open, open_held;
  logic        same_held, gone_held, await_late;
  logic        head_fresh;
  logic        take, match, fill, pop;

  logic [35:0]        word_table [ENTRIES];
  logic [ENTRIES-1:0] word_held;

  // The oldest request is read from the list into registers. For one
  // cycle after the list head moves, or after a request enters an empty
  // list, they are stale and no response is taken.
  logic [22:0] await_next;

  assign await_next = await_list[list_head[ENTRY_LOG2-1:0]];
  assign await_open = list_head != list_tail;

  always_ff @(posedge clk)
    await_entry <= await_next[22:18];

  // Two tests of a response are registered a cycle ahead from the values
  // that the stage, the list head and the consumed pointer take next: the
  // address compare with the oldest request, and whether its slot has been
  // consumed. A response is taken only while head_fresh is set, and then
  // the list is open exactly when it was in the cycle before, so the open
  // test is registered as it stands. The use of the current cycle is read
  // from the slot line's output register, whose block RAM stage is too
  // slow to look at a cycle earlier.
  pointer_t consumed_next, consumed_gap;

  assign consumed_next = (use_strobe && use_first) ? use_entry : consumed_ptr;
  assign consumed_gap  = consumed_next - await_next[22:18];

  // Both address compares are kept as nine two-bit compares each, because
  // synthesis otherwise chains them five LUTs deep after the list RAM.
  (* keep *) logic [8:0] same_next, same_now;

  for (genvar pair = 0; pair < 9; pair++) begin : g_match
    assign same_next[pair] = response_next_addr[2 * pair +: 2] == await_next[2 * pair +: 2];
    assign same_now[pair]  = response_addr[2 * pair +: 2] == await_next[2 * pair +: 2];
  end

  always_ff @(posedge clk) begin
    same_held <= response_load ? &same_next : &same_now;
    gone_held <= !consumed_gap[ENTRY_LOG2];
    open_held <= await_open;
  end

  // A word is written into the table a cycle after it is taken, and its
  // valid bit is also cleared at allocation. No response is therefore taken
  // in the cycle before an allocation.
  assign response_ready = !stage_strobe && head_fresh;
  assign take           = response_valid && response_ready;
  assign match          = open_held && same_held;
  assign await_late     = gone_held || (use_strobe && use_first && use_entry == await_entry);
  assign fill           = take && match && !await_late;
  assign pop            = take && match;
  assign response_drop  = take && !fill;
  assign response_stray = take && !match;

  logic                  fill_held;
  logic [ENTRY_LOG2-1:0] fill_entry;
  logic [35:0]           fill_word;

  always_ff @(posedge clk or posedge rst)
    if (rst) fill_held <= 1'b0;
    else     fill_held <= fill;

  always_ff @(posedge clk) begin
    fill_entry <= await_entry[ENTRY_LOG2-1:0];
    fill_word  <= response_word;
  end

  always_ff @(posedge clk)
    if (fill_held)
      word_table[fill_entry] <= fill_word;

  // The valid bits are flops, so that a path reset can drop every held
  // word at once. A word taken just before a stop of sram_clk may belong to
  // another read. They are cleared while the path is not ready, which every
  // corr reset also causes, so they need no reset of their own.
  always_ff @(posedge clk)
    if (!path_ready)
      word_held <= '0;
    else if (allocate)
      word_held[alloc_ptr[ENTRY_LOG2-1:0]] <= 1'b0;
    else if (fill_held)
      word_held[fill_entry] <= 1'b1;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      list_head    <= '0;
      list_tail    <= '0;
      head_fresh   <= 1'b0;
      consumed_ptr <= '1;
    end else begin
      head_fresh <= !(path_flush || pop || (request_new && !await_open));
      if (request_new)
        list_tail <= list_tail + 1'b1;
      if (path_flush)
        list_head <= list_tail;
      else if (pop)
        list_head <= list_head + 1'b1;
      if (use_strobe && use_first)
        consumed_ptr <= use_entry;
    end

  // ---------------------------------------------------------------- line input
  // The table is read a cycle after the slot's use is seen, so a word taken
  // in the use cycle is already written.
  logic                  read_strobe, read_valid;
  logic [ENTRY_LOG2-1:0] read_entry;
  logic [1:0]            read_lane;
  logic [35:0]           use_word;
  logic                  use_held;
  logic                  use_ok;
  logic [1:0]            use_lane_held;
  logic                  use_done;
  sample_t               picked;

  assign picked = sample_t'(use_word[9 * use_lane_held +: 9]);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      read_strobe  <= 1'b0;
      use_done     <= 1'b0;
      line_invalid <= 1'b0;
    end else begin
      read_strobe  <= use_strobe;
      use_done     <= read_strobe;
      line_invalid <= use_done && !(use_ok && use_held && picked.valid);
    end

  always_ff @(posedge clk) begin
    if (use_strobe) begin
      read_entry <= use_entry[ENTRY_LOG2-1:0];
      read_lane  <= use_lane;
      read_valid <= use_valid;
    end
    if (read_strobe) begin
      use_word      <= word_table[read_entry];
      use_held      <= word_held[read_entry];
      use_ok        <= read_valid;
      use_lane_held <= read_lane;
    end
    if (use_done)
      line <= (use_ok && use_held && picked.valid) ? picked : '0;
  end

endmodule

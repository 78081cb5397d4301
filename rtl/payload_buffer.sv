// Lane payload bit buffer

module payload_buffer (
  input  logic        clk,
  input  logic        extract_clk,
  input  logic        rst_n,
  input  logic        control_rst_n,
  input  logic        scan_en,

  // framer payload stream
  input  logic [31:0] pay_tdata,
  input  logic        pay_tvalid,
  input  logic        pay_tlast,
  input  logic [3:0]  pay_tuser,
  output logic        pay_tready,

  // lane control
  input  logic        idle,
  input  logic        symbol_start,
  input  logic [3:0]  start_symbol,
  input  logic [3:0]  last_symbol,
  input  logic [4:0]  need,
  input  logic        advance,
  input  logic [4:0]  take,
  input  logic        drop_start,
  input  logic        flush,
  input  logic        seek,
  input  logic        restart_decided,
  input  logic [3:0]  restart_target,

  // resynchronization status
  output logic        restarting,
  output logic        found,
  output logic [3:0]  found_symbol,
  output logic        primed,
  output logic        holding,
  output logic        lost,

  // extraction
  output logic [15:0] window,
  output logic        hold
);

  logic        fire;
  logic [1:0]  fifo_count;
  logic [1:0]  fifo_count_next;
  logic [31:0] fifo_data0;
  logic [31:0] fifo_data1;
  logic        fifo_last0;
  logic        fifo_last1;
  logic [3:0]  fifo_symbol0;
  logic [3:0]  fifo_symbol1;
  logic        fifo_load0;
  logic        fifo_load1;
  logic        fifo_clk0;
  logic        fifo_clk1;
  logic        pay_tready_next;

  logic [1:0]  word_count;
  logic [1:0]  word_count_next;
  logic [1:0]  word_count_shifted;
  logic [4:0]  offset;
  logic [5:0]  offset_start;
  logic [5:0]  offset_sum;
  logic [31:0] word0;
  logic [31:0] word1;
  logic        word_last0;
  logic        word_last1;
  logic [3:0]  word_symbol0;
  logic [3:0]  word_symbol1;
  logic        word_load0;
  logic        word_load1;
  logic        word_clk0;
  logic        word_clk1;
  logic        head;
  logic        fill_slot;
  logic [31:0] low_word;
  logic [31:0] high_word;
  logic        low_last;
  logic        high_last;
  logic [3:0]  low_symbol;
  logic        last_in;

  logic        consume_shift;
  logic        shift;
  logic        refill;
  logic        pop;
  logic        drop_word;
  logic        drop_head;
  logic        drop_done;
  logic        dropped_last;
  logic        last_consumed;
  logic [63:0] window_source;
  logic        dropping;
  logic        symbol_open;
  logic        skip;
  logic        low_behind;
  logic        head_behind;
  logic        stale_head;
  logic        stale_wait;
  logic        stale_drop;
  logic [3:0]  low_lead;
  logic [3:0]  head_lead;
  logic [3:0]  high_lead;
  logic [3:0]  high_distance;
  logic [3:0]  high_symbol;
  logic [3:0]  open_symbol;
  logic        low_open;
  logic        head_open;
  logic        high_open;
  logic        low_stale;
  logic        head_stale;
  logic        high_stale;
  logic        bits_ready;
  logic        symbol_begin;

  // resynchronization to a symbol number
  logic        discarding;
  logic        head_valid;
  logic [3:0]  head_symbol;
  logic [3:0]  low_distance;
  logic [3:0]  head_distance;
  logic        seeking;
  logic        symbol_drop;
  logic        symbol_match;
  logic        found_now;
  logic        buffered_last;
  logic        stop;
  logic        restart_clk;

  // words lost to a compute reset
  logic        kept;
  logic        open_kept;
  logic        open_lost;
  logic        kept_clk;
  logic        lost_clk;
  logic        awake;
  logic        settled;
  logic        restart;
  logic        kept_next;
  logic        open_kept_next;

  assign fire = pay_tvalid & pay_tready;

  // Compare the oldest word's symbol with the restart symbol
  assign head_valid = (word_count != 2'd0) | (fifo_count != 2'd0);
  assign head_symbol = (word_count != 2'd0) ? low_symbol : fifo_symbol0;
  assign seeking = restarting & ~dropping & restart_decided & head_valid;
  assign symbol_drop = seeking & (head_symbol != restart_target);
  assign symbol_match = seeking & (head_symbol == restart_target);

  // drop one word a cycle, buffered words first
  assign discarding = dropping | symbol_drop | stale_drop;
  assign drop_word = discarding & (word_count != 2'd0);
  assign drop_head = discarding & (word_count == 2'd0) & (fifo_count != 2'd0);
  assign dropped_last = drop_word ? low_last : fifo_last0;
  assign drop_done = (drop_word | drop_head) & dropped_last & dropping;
  assign found_now = drop_done & restarting;

  // A symbol starts in the word after the previous symbol's tlast word. At a
  // block 0, a word is stale when it belongs to the open symbol, the one
  // that the lane last took bits from, unless the block carries that
  // symbol's number, or when its symbol is 1 to 7 behind the block's and no
  // later than that of the block before, whose descriptors have used the
  // symbol up. A stale tlast word in the low word is skipped at once, and
  // other stale words are discarded one a cycle. A wrong number on the block
  // 0 or on the block before thus leaves the payload aligned, and so does a
  // block with a wrong number that took bits across a symbol boundary, or
  // none of a symbol.
  assign high_symbol = head ? word_symbol0 : word_symbol1;
  assign low_distance = start_symbol - low_symbol;
  assign head_distance = start_symbol - head_symbol;
  assign high_distance = start_symbol - high_symbol;
  assign low_lead = last_symbol - low_symbol;
  assign head_lead = last_symbol - head_symbol;
  assign high_lead = last_symbol - high_symbol;
  assign low_behind = (low_distance != 4'd0) & ~low_distance[3];
  assign head_behind = (head_distance != 4'd0) & ~head_distance[3];
  assign low_open = symbol_open & (low_symbol == open_symbol) & (low_symbol != start_symbol);
  assign head_open = symbol_open & (head_symbol == open_symbol) & (head_symbol != start_symbol);
  assign high_open = symbol_open & (high_symbol == open_symbol) & (high_symbol != start_symbol);
  assign low_stale = low_open | (low_behind & ~low_lead[3]);
  assign head_stale = head_open | (head_behind & ~head_lead[3]);
  assign high_stale = high_open | ((high_distance != 4'd0) & ~high_distance[3] & ~high_lead[3]);
  assign skip = symbol_start & ~dropping & (word_count != 2'd0) & low_last & low_stale
              & ~((word_count == 2'd2) & high_stale);
  assign stale_head = symbol_start & ~skip & ~dropping & ~restarting & head_valid & head_stale;

  // Discard from the cycle after, while the symbol start waits, so that the
  // word clock enables do not wait for the lane's symbol start
  assign stale_drop = stale_wait & ~dropping & ~restarting & head_valid & head_stale;
  assign symbol_begin = advance & symbol_start;

  // consume bits, retire the low word when it is used up
  assign offset_start = skip ? 6'd32 : {1'b0, offset};
  assign offset_sum = offset_start + {1'b0, take};
  assign consume_shift = offset_sum[5] & advance;
  assign shift = consume_shift | drop_word;
  assign word_count_shifted = word_count - {1'b0, shift};
  assign last_consumed = consume_shift & low_last & ~skip;

  // refill from the input buffer into the first free word
  assign refill = ~discarding & (fifo_count != 2'd0) & (word_count != 2'd2);
  assign pop = refill | drop_head;

  // While the restart symbol is open, take no word after a tlast word
  assign buffered_last = ((word_count != 2'd0) & low_last) | ((word_count == 2'd2) & high_last)
                       | ((fifo_count != 2'd0) & fifo_last0) | ((fifo_count == 2'd2) & fifo_last1);
  assign stop = restarting & ~restart_decided & (~dropping | buffered_last | (fire & pay_tlast));

  // input buffer, two entries
  assign fifo_count_next = fifo_count + {1'b0, fire} - {1'b0, pop};
  assign fifo_load0 = (fire & ((fifo_count == 2'd0) | ((fifo_count == 2'd1) & pop))) | (pop & (fifo_count == 2'd2));
  assign fifo_load1 = fire & (((fifo_count == 2'd1) & ~pop) | ((fifo_count == 2'd2) & pop));
  assign pay_tready_next = ~idle & (fifo_count_next != 2'd2) & ~stop;

  clock_gate u_fifo_gate0 (
    .clk       (clk),
    .enable    (fifo_load0),
    .scan_en   (scan_en),
    .gated_clk (fifo_clk0)
  );

  clock_gate u_fifo_gate1 (
    .clk       (clk),
    .enable    (fifo_load1),
    .scan_en   (scan_en),
    .gated_clk (fifo_clk1)
  );

  always_ff @(posedge fifo_clk0) begin
    if (fifo_count == 2'd2) begin
      fifo_data0 <= fifo_data1;
      fifo_last0 <= fifo_last1;
      fifo_symbol0 <= fifo_symbol1;
    end else begin
      fifo_data0 <= pay_tdata;
      fifo_last0 <= pay_tlast;
      fifo_symbol0 <= pay_tuser;
    end
  end

  always_ff @(posedge fifo_clk1) begin
    fifo_data1 <= pay_tdata;
    fifo_last1 <= pay_tlast;
    fifo_symbol1 <= pay_tuser;
  end

  // Two words used in turn: head marks the low one, a refill goes behind
  // the last valid one, so consuming bits never moves data
  assign low_word = head ? word1 : word0;
  assign high_word = head ? word0 : word1;
  assign low_last = head ? word_last1 : word_last0;
  assign high_last = head ? word_last0 : word_last1;
  assign low_symbol = head ? word_symbol1 : word_symbol0;
  assign fill_slot = head ^ (word_count == 2'd1);
  assign word_load0 = refill & ~fill_slot;
  assign word_load1 = refill & fill_slot;

  clock_gate u_word_gate0 (
    .clk       (clk),
    .enable    (word_load0),
    .scan_en   (scan_en),
    .gated_clk (word_clk0)
  );

  clock_gate u_word_gate1 (
    .clk       (clk),
    .enable    (word_load1),
    .scan_en   (scan_en),
    .gated_clk (word_clk1)
  );

  always_ff @(posedge word_clk0) begin
    word0 <= fifo_data0;
    word_last0 <= fifo_last0;
    word_symbol0 <= fifo_symbol0;
  end

  always_ff @(posedge word_clk1) begin
    word1 <= fifo_data0;
    word_last1 <= fifo_last0;
    word_symbol1 <= fifo_symbol0;
  end

  assign word_count_next = word_count_shifted + {1'b0, refill};

  // Words taken ahead stay while the lane is off, because the framer cannot
  // know how many were taken. A lane that restarts together with the others
  // flushes them, so that it discards through the next tlast word it takes,
  // not through the previous symbol's last word. Reset starts in the dropping
  // state. A lane that is off in the first cycle after reset with no record
  // of the reset leaves that state at once, so it starts in step. A lane
  // that comes back at a block 0 with words kept, a symbol open, or in the
  // middle of a drop or seek, seeks that block's symbol instead.
  assign restart = ~settled & idle & ~lost & ~open_lost;

  // Record whether the lane was active, held words or was resynchronizing
  // when a compute reset came, since the reset clears that state and the
  // lane then cannot tell where its stream stands. A lane that was off with
  // only a symbol open gets a record of its own. Its stream stands in that
  // symbol, so it discards through the next tlast word before it seeks,
  // rather than judge the offered words by a symbol number that repeats
  // every 16 symbols. The records hold through the reset, and through
  // further resets until the lane finds a symbol boundary. They are cleared
  // while both domains are in reset, as at power-up, and a control reset
  // alone leaves them. Whether the lane was active is taken a cycle late,
  // from a register, since a lane takes no word in its first active cycle.
  // The state that reset itself sets counts only from the second cycle
  // after reset.
  assign kept_next = rst_n & (head_valid | awake | lost | (settled & ~open_lost & (dropping | restarting)));
  assign open_kept_next = rst_n & ((settled & symbol_open) | open_lost);

  // Clock the records only when they change
  clock_gate u_kept_gate (
    .clk       (clk),
    .enable    ((rst_n | ~control_rst_n) & ((kept_next != kept) | (open_kept_next != open_kept))),
    .scan_en   (scan_en),
    .gated_clk (kept_clk)
  );

  always_ff @(posedge kept_clk) begin
    kept <= kept_next;
    open_kept <= open_kept_next;
  end

  // Take the record while the compute domain is in reset, so that it is
  // there from the first cycle after, and forget it once the lane has found
  // a symbol boundary
  clock_gate u_lost_gate (
    .clk       (clk),
    .enable    (~rst_n | drop_done | flush | seek),
    .scan_en   (scan_en),
    .gated_clk (lost_clk)
  );

  always_ff @(posedge lost_clk) begin
    lost <= ~rst_n & control_rst_n & kept;
    open_lost <= ~rst_n & control_rst_n & open_kept;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_count <= 2'd0;
      word_count <= 2'd0;
      head <= 1'b0;
      offset <= 5'd0;
      dropping <= 1'b1;
      symbol_open <= 1'b1;
      pay_tready <= 1'b0;
      stale_wait <= 1'b0;
      awake <= 1'b0;
    end else begin
      stale_wait <= stale_head;
      awake <= ~idle;

      fifo_count <= flush ? 2'd0 : fifo_count_next;
      word_count <= flush ? 2'd0 : word_count_next;
      head <= head ^ shift;
      pay_tready <= pay_tready_next;

      if (dropping | restarting | stale_drop) begin
        offset <= 5'd0;
      end else if (advance) begin
        offset <= offset_sum[4:0];
      end

      if (restart | drop_done | (seek & ~open_lost)) begin
        dropping <= 1'b0;
      end else if (drop_start | flush) begin
        dropping <= 1'b1;
      end

      // A symbol is open from its start, or from bits taken past a tlast
      // word, until the lane passes its tlast word
      if (restart | drop_done | flush | seek) begin
        symbol_open <= 1'b0;
      end else if (last_consumed) begin
        symbol_open <= offset_sum[4:0] != 5'd0;
      end else if (symbol_begin | (advance & (take != 5'd0))) begin
        symbol_open <= 1'b1;
      end
    end
  end

  // Symbol of the word that holds the last bit taken. Bits are taken only
  // with a descriptor in the extraction stage, so the register runs on
  // that stage's clock.
  always_ff @(posedge extract_clk or negedge rst_n) begin
    if (!rst_n) begin
      open_symbol <= 4'd0;
    end else if (advance & (take != 5'd0)) begin
      open_symbol <= (offset_sum[5] & (offset_sum[4:0] != 5'd0)) ? high_symbol : low_symbol;
    end
  end

  // Resynchronize: discard through a tlast word, wait for the restart
  // symbol, then discard words of other symbols
  clock_gate u_restart_gate (
    .clk       (clk),
    .enable    (restarting | drop_start | seek | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (restart_clk)
  );

  always_ff @(posedge restart_clk or negedge rst_n) begin
    if (!rst_n) begin
      restarting <= 1'b1;
      found_symbol <= 4'd0;
      settled <= 1'b0;
    end else begin
      settled <= 1'b1;
      if (restart | symbol_match) begin
        restarting <= 1'b0;
      end else if (drop_start | seek) begin
        restarting <= 1'b1;
      end
      if (found_now) begin
        found_symbol <= head_symbol + 4'd1;
      end
    end
  end

  assign found = restarting & ~dropping;
  assign primed = ~restarting & (word_count != 2'd0);
  assign holding = head_valid | symbol_open;

  // extraction window and bit supply
  assign window_source = {high_word, low_word};
  assign window = window_source[offset_start +: 16];
  // Once the symbol's tlast word is in, every bit of the symbol is there
  assign last_in = ((word_count != 2'd0) & low_last & ~skip) | ((word_count == 2'd2) & high_last);
  assign bits_ready = (need == 5'd0)
                    | (word_count == 2'd2)
                    | ((word_count == 2'd1) & ~skip & ({1'b0, offset} + {1'b0, need} <= 6'd32))
                    | last_in;

  // Hold a descriptor while its bits are missing, and a symbol start until
  // the words of earlier symbols have gone and, after an open symbol, a word
  // has come
  assign hold = (symbol_start & ((skip & (word_count != 2'd2)) | (symbol_open & ~skip & ~head_valid))) | stale_head
              | ((need != 5'd0) & (dropping | restarting | ~bits_ready));

endmodule

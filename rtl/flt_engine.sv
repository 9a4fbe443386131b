// Insert engine: probe, displacement chain, delete and the table sweep of one slice.
module flt_engine
  import flt_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // UPDATE REQUEST, HELD UNTIL DONE
  input  logic                      up_valid,
  input  logic                      up_op,
  input  logic [KEY_W-1:0]          up_key,
  input  logic [INDEX_W-1:0]        up_index,
  input  logic [BUCKET_W-1:0]       up_bucket,
  output logic                      up_done,
  output logic                      up_fail,

  // SWEEP
  input  logic                      clear,
  output logic                      table_ready,
  output logic                      busy,

  // BANK ACCESS, DRIVEN FROM REGISTERS
  output logic                      bank_req,
  output logic [BANKS-1:0]          bank_we,
  output logic [BANKS*ROW_W-1:0]    bank_row,
  output logic [ENTRY_W-1:0]        bank_wdata,
  output logic [2:0]                bank_sel,
  output logic [KEY_W-1:0]          cmp_key,

  // READ RESULTS, TWO CYCLES AFTER THE ACCESS
  input  logic                      rd_valid,
  input  logic [BANKS-1:0]          rd_match,
  input  logic [BANKS-1:0]          rd_used,
  input  logic [ENTRY_W-1:0]        rd_entry,

  // HOP BITMAPS, EVEN AND ODD ROWS
  output logic                      hop_ren,
  output logic [HOP_ROW_W-1:0]      hop_even_raddr,
  output logic [HOP_ROW_W-1:0]      hop_odd_raddr,
  input  logic [63:0]               hop_even_rdata,
  input  logic [63:0]               hop_odd_rdata,
  output logic                      hop_even_wen,
  output logic [HOP_ROW_W-1:0]      hop_even_waddr,
  output logic [63:0]               hop_even_wdata,
  output logic [63:0]               hop_even_wmask,
  output logic                      hop_odd_wen,
  output logic [HOP_ROW_W-1:0]      hop_odd_waddr,
  output logic [63:0]               hop_odd_wdata,
  output logic [63:0]               hop_odd_wmask,

  // MOVE IN FLIGHT, FOR THE FENCE
  output logic                      move_active,
  output logic [BUCKET_W-1:0]       move_src,
  output logic [BUCKET_W-1:0]       move_dst,
  output logic                      ev_move
);

  // UPDATE FIELDS
  // The slice holds the update request stable until up_done, so the compare key is its register.
  logic [ROW_W-1:0] home_row;
  logic [2:0]       home_bank;

  assign home_row = up_bucket[BUCKET_W-1:3];
  assign home_bank = up_bucket[2:0];
  assign cmp_key = up_key;

  // STATES
  // A state names what the banks and bitmaps do in its own cycle. Every bank control leaves from a
  // register, so each state sets up the access of the cycle after it.
  typedef enum logic [3:0] {
    START,      // first cycle after a reset or a clear
    SWEEP,      // bank rows and bitmap rows written with 0
    IDLE,
    PROBE,      // home window and probe window reads
    HOP,        // bitmap read below the free bucket, with the last pick's source read
    PICK,       // candidate choice
    STALL,      // destination write alone, its bank is the next source's bank
    LAST,       // source read of the move that frees a home-window bucket
    LAST_WAIT,
    LAST_DST,   // destination write of that move
    DRAIN,      // destination write ahead of the failed-chain invalidation
    COMMIT,     // new entry, delete or failed-chain invalidation
    DONE
  } engine_state_t;

  engine_state_t          state;
  engine_state_t          state_next;
  logic                   clear_seen;
  logic [ROW_W-1:0]       sweep_row;
  logic [ROW_W-1:0]       sweep_row_next;
  logic                   table_ready_next;
  logic                   bank_req_next;
  logic [BANKS-1:0]       bank_we_next;
  logic [BANKS*ROW_W-1:0] bank_row_next;
  logic [2:0]             bank_sel_next;
  logic                   write_entry;       // bank_wdata is the entry read two cycles before
  logic                   write_entry_next;
  logic                   write_new;         // bank_wdata is the new entry
  logic                   write_new_next;
  logic                   source_read;       // this cycle's access reads a move's source
  logic                   source_read_next;
  logic                   dest_write;        // this cycle's access writes a move's destination
  logic                   dest_write_next;
  logic                   probe_read;        // this cycle's access reads a probe window
  logic                   probe_read_next;
  logic [1:0]             probe_pipe;        // probe reads one and two cycles ago
  logic [2:0]             probe_issue;       // next window to read, 4 when all are issued
  logic [2:0]             probe_issue_next;
  logic [1:0]             probe_result;      // window of the next result
  logic [1:0]             probe_result_next;
  logic [BUCKET_W-1:0]    free_bucket;
  logic [BUCKET_W-1:0]    free_bucket_next;
  logic [BUCKET_W-1:0]    last_free;         // destination of the last pick
  logic [BUCKET_W-1:0]    last_free_next;
  logic                   moved;
  logic                   moved_next;
  logic                   fail_next;
  logic                   done_next;
  logic                   hop_ren_next;
  logic                   hop_write;
  logic                   hop_write_next;
  logic [BUCKET_W-1:0]    hop_bucket;        // bucket whose bitmap is written
  logic [BUCKET_W-1:0]    hop_bucket_next;
  logic [7:0]             hop_set;
  logic [7:0]             hop_set_next;
  logic [7:0]             hop_clear;
  logic [7:0]             hop_clear_next;
  logic                   move_load;

  // WINDOW ROWS
  // Banks below the window's first bank read the row after the base row.
  function automatic logic [BANKS*ROW_W-1:0] window_rows(input logic [ROW_W-1:0] base,
                                                         input logic [2:0] first_bank);
    logic [BANKS*ROW_W-1:0] rows;
    for (int b = 0; b < BANKS; b++) begin
      rows[ROW_W*b +: ROW_W] = (b < int'(first_bank)) ? base + 1'b1 : base;
    end
    return rows;
  endfunction

  function automatic logic [BANKS-1:0] bank_onehot(input logic [2:0] bank);
    return BANKS'(1) << bank;
  endfunction

  // Bit p of the result is bank (first_bank + p) mod 8, and back again.
  function automatic logic [7:0] to_window(input logic [BANKS-1:0] banks, input logic [2:0] first_bank);
    logic [7:0] window;
    for (int p = 0; p < 8; p++) begin
      window[p] = banks[3'(p) + first_bank];
    end
    return window;
  endfunction

  function automatic logic [BANKS-1:0] to_banks(input logic [7:0] window, input logic [2:0] first_bank);
    logic [BANKS-1:0] banks;
    for (int b = 0; b < BANKS; b++) begin
      banks[b] = window[3'(b) - first_bank];
    end
    return banks;
  endfunction

  // PROBE RESULTS
  // Results come back in bank order. Bit p of a window vector is bucket up_bucket + 8w + p.
  logic                probe_valid;
  logic [7:0]          free_window;
  logic [7:0]          match_window;
  logic [7:0]          first_free;
  logic [BANKS-1:0]    first_free_bank;
  logic [BUCKET_W-1:0] window_base;
  logic [BUCKET_W-1:0] probe_bucket;

  assign probe_valid = rd_valid & probe_pipe[1];
  assign free_window = to_window(~rd_used, home_bank);
  assign match_window = to_window(rd_match, home_bank);
  assign first_free = free_window & (~free_window + 1'b1);
  assign first_free_bank = to_banks(first_free, home_bank);
  assign window_base = up_bucket + BUCKET_W'({probe_result, 3'b000});

  // The eight buckets of the window are formed ahead of the result, which then only selects one.
  always_comb begin
    probe_bucket = '0;
    for (int p = 0; p < 8; p++) begin
      probe_bucket = probe_bucket | ({BUCKET_W{first_free[p]}} & (window_base + BUCKET_W'(p)));
    end
  end

  // CHAIN DISTANCES
  // Bucket free_bucket - x is the home at e = x and also the source at e - k = x, so one set of
  // values, formed from registers ahead of the bitmap data, serves both selects.
  logic [BUCKET_W-1:0] below [1:7];
  logic [BUCKET_W-1:0] free_distance;
  logic [2:0]          bank_gap;
  logic [7:1]          below_in_window;
  logic [7:1]          below_collides;
  logic                free_in_window;

  assign free_distance = free_bucket - up_bucket;
  assign bank_gap = free_bucket[2:0] - last_free[2:0];
  assign free_in_window = (free_distance < BUCKET_W'(8));

  always_comb begin
    for (int x = 1; x <= 7; x++) begin
      below[x] = free_bucket - BUCKET_W'(x);
      below_in_window[x] = (free_distance < BUCKET_W'(8 + x));
      below_collides[x] = (bank_gap == 3'(x));
    end
  end

  // BITMAP READ ADDRESS
  // The homes below the free bucket lie in the row of free_bucket - 1 and the row before it, which
  // are one even and one odd row.
  logic [ROW_W-1:0] top_row;

  assign top_row = free_bucket[BUCKET_W-1:3] - ROW_W'(free_bucket[2:0] == 3'd0);
  assign hop_even_raddr = top_row[ROW_W-1:1];
  assign hop_odd_raddr = top_row[0] ? top_row[ROW_W-1:1] : top_row[ROW_W-1:1] - 1'b1;

  // BITMAP READ DATA
  // The macro's read of a row written on the same edge is undefined, and a masked write carries
  // only its own bits. The engine keeps both rows of its last read with its own later writes merged
  // in, and uses that copy for a row that was written in the cycle it was read.
  logic [63:0] copy_even;
  logic [63:0] copy_odd;
  logic        bypass_even;
  logic        bypass_odd;
  logic [63:0] row_even;
  logic [63:0] row_odd;

  assign row_even = bypass_even ? copy_even : hop_even_rdata;
  assign row_odd = bypass_odd ? copy_odd : hop_odd_rdata;

  // CANDIDATE CHOICE
  logic                pick_found;
  logic [7:1]          home_select;
  logic [6:0]          hop_select;
  logic [7:1]          step_select;
  logic [BUCKET_W-1:0] step_bucket;
  logic [BUCKET_W-1:0] chosen_home;
  logic                step_last;
  logic                step_collides;

  flt_hop_pick u_pick (
    .free_low    (free_bucket[3:0]),
    .row_even    (row_even),
    .row_odd     (row_odd),
    .found       (pick_found),
    .home_select (home_select),
    .hop_select  (hop_select),
    .step_select (step_select)
  );

  always_comb begin
    step_bucket = '0;
    chosen_home = '0;
    for (int x = 1; x <= 7; x++) begin
      step_bucket = step_bucket | ({BUCKET_W{step_select[x]}} & below[x]);
      chosen_home = chosen_home | ({BUCKET_W{home_select[x]}} & below[x]);
    end
  end

  assign step_last = |(step_select & below_in_window);
  assign step_collides = moved & |(step_select & below_collides);

  // NEXT STATE AND NEXT ACCESS
  always_comb begin
    state_next = state;
    sweep_row_next = sweep_row;
    table_ready_next = table_ready;
    bank_req_next = 1'b0;
    bank_we_next = '0;
    bank_row_next = bank_row;
    bank_sel_next = bank_sel;
    write_entry_next = 1'b0;
    write_new_next = 1'b0;
    source_read_next = 1'b0;
    dest_write_next = 1'b0;
    probe_read_next = 1'b0;
    probe_issue_next = probe_issue;
    probe_result_next = probe_result;
    free_bucket_next = free_bucket;
    last_free_next = last_free;
    moved_next = moved;
    fail_next = up_fail;
    done_next = 1'b0;
    hop_ren_next = 1'b0;
    hop_write_next = 1'b0;
    hop_bucket_next = hop_bucket;
    hop_set_next = '0;
    hop_clear_next = '0;
    move_load = 1'b0;

    case (state)
      START: begin
        state_next = SWEEP;
        sweep_row_next = '0;
        bank_req_next = 1'b1;
        bank_we_next = '1;
        bank_row_next = '0;
      end

      SWEEP: begin
        if (&sweep_row) begin
          state_next = IDLE;
          table_ready_next = 1'b1;
        end else begin
          sweep_row_next = sweep_row + 1'b1;
          bank_req_next = 1'b1;
          bank_we_next = '1;
          bank_row_next = {BANKS{sweep_row_next}};
        end
      end

      IDLE: begin
        if (up_valid) begin
          state_next = PROBE;
          bank_req_next = 1'b1;
          bank_row_next = window_rows(home_row, home_bank);
          probe_read_next = 1'b1;
          probe_issue_next = 3'd1;
          probe_result_next = 2'd0;
          moved_next = 1'b0;
          fail_next = 1'b0;
        end
      end

      // The home window is read first. Inserts read the probe windows behind it back to back and
      // stop issuing once a result decides the update.
      PROBE: begin
        if (probe_valid && up_op) begin
          if (|rd_match) begin
            state_next = COMMIT;
            bank_req_next = 1'b1;
            bank_we_next = rd_match;
            bank_row_next = window_rows(home_row, home_bank);
            hop_write_next = 1'b1;
            hop_bucket_next = up_bucket;
            hop_clear_next = match_window;
          end else begin
            state_next = DONE;
            done_next = 1'b1;
            fail_next = 1'b1;
          end
        end else if (probe_valid && probe_result == 2'd0 && |rd_match) begin
          state_next = DONE;
          done_next = 1'b1;
          fail_next = 1'b1;
        end else if (probe_valid && |free_window) begin
          free_bucket_next = probe_bucket;
          if (probe_result == 2'd0) begin
            state_next = COMMIT;
            bank_req_next = 1'b1;
            bank_we_next = first_free_bank;
            bank_row_next = window_rows(home_row, home_bank);
            write_new_next = 1'b1;
            hop_write_next = 1'b1;
            hop_bucket_next = up_bucket;
            hop_set_next = first_free;
          end else begin
            state_next = HOP;
            hop_ren_next = 1'b1;
          end
        end else if (probe_valid && probe_result == 2'd3) begin
          state_next = DONE;
          done_next = 1'b1;
          fail_next = 1'b1;
        end else begin
          if (probe_valid) begin
            probe_result_next = probe_result + 1'b1;
          end
          if (!up_op && !probe_issue[2]) begin
            bank_req_next = 1'b1;
            bank_row_next = window_rows(home_row + ROW_W'(probe_issue[1:0]), home_bank);
            probe_read_next = 1'b1;
            probe_issue_next = probe_issue + 1'b1;
          end
        end
      end

      HOP: begin
        state_next = PICK;
      end

      // The destination of the previous move is written in the same access as this pick's source
      // read, unless both need one bank. The registers load whether or not a candidate was found,
      // so that only the one-bit controls wait for the choice. Without a candidate, last_free is
      // the bucket that still holds the last moved entry.
      PICK: begin
        free_bucket_next = step_bucket;
        last_free_next = free_bucket;
        moved_next = 1'b1;
        move_load = 1'b1;
        hop_write_next = pick_found;
        hop_bucket_next = chosen_home;
        hop_set_next = {home_select, 1'b0};
        hop_clear_next = {1'b0, hop_select};
        bank_req_next = pick_found | moved;
        bank_sel_next = step_bucket[2:0];
        for (int b = 0; b < BANKS; b++) begin
          if (moved && int'(last_free[2:0]) == b) begin
            bank_row_next[ROW_W*b +: ROW_W] = last_free[BUCKET_W-1:3];
          end else begin
            bank_row_next[ROW_W*b +: ROW_W] = step_bucket[BUCKET_W-1:3];
          end
        end
        if (moved) begin
          bank_we_next = bank_onehot(last_free[2:0]);
          write_entry_next = 1'b1;
          dest_write_next = 1'b1;
        end
        source_read_next = pick_found & !step_collides;
        hop_ren_next = pick_found & !step_collides & !step_last;
        if (!pick_found) begin
          fail_next = 1'b1;
          if (moved) begin
            state_next = DRAIN;
          end else begin
            state_next = DONE;
            done_next = 1'b1;
          end
        end else if (step_collides) begin
          state_next = STALL;
        end else if (step_last) begin
          state_next = LAST;
        end else begin
          state_next = HOP;
        end
      end

      STALL: begin
        bank_req_next = 1'b1;
        bank_row_next = {BANKS{free_bucket[BUCKET_W-1:3]}};
        source_read_next = 1'b1;
        state_next = free_in_window ? LAST : HOP;
        hop_ren_next = !free_in_window;
      end

      LAST: begin
        state_next = LAST_WAIT;
      end

      LAST_WAIT: begin
        state_next = LAST_DST;
        bank_req_next = 1'b1;
        bank_we_next = bank_onehot(last_free[2:0]);
        bank_row_next = {BANKS{last_free[BUCKET_W-1:3]}};
        write_entry_next = 1'b1;
        dest_write_next = 1'b1;
      end

      // The new entry goes into the source of the last move only after that move's destination
      // write, so the moved key stays valid in one bucket or both.
      LAST_DST: begin
        state_next = COMMIT;
        bank_req_next = 1'b1;
        bank_we_next = bank_onehot(free_bucket[2:0]);
        bank_row_next = {BANKS{free_bucket[BUCKET_W-1:3]}};
        write_new_next = 1'b1;
        hop_write_next = 1'b1;
        hop_bucket_next = up_bucket;
        hop_set_next = 8'(1) << free_distance[2:0];
      end

      // A failed chain leaves the last moved entry in the free bucket as well, so it is written
      // invalid before the completion.
      DRAIN: begin
        state_next = COMMIT;
        bank_req_next = 1'b1;
        bank_we_next = bank_onehot(last_free[2:0]);
        bank_row_next = {BANKS{last_free[BUCKET_W-1:3]}};
      end

      COMMIT: begin
        state_next = DONE;
        done_next = 1'b1;
      end

      DONE: begin
        state_next = IDLE;
      end

      default: begin
        state_next = START;
      end
    endcase

    // A clear is only sent to an idle slice. It restarts the sweep from any state all the same.
    if (clear_seen) begin
      state_next = START;
      table_ready_next = 1'b0;
      bank_req_next = 1'b0;
      bank_we_next = '0;
      write_entry_next = 1'b0;
      write_new_next = 1'b0;
      source_read_next = 1'b0;
      dest_write_next = 1'b0;
      probe_read_next = 1'b0;
      done_next = 1'b0;
      hop_ren_next = 1'b0;
      hop_write_next = 1'b0;
      move_load = 1'b0;
    end
  end

  // CONTROL REGISTERS
  // table_ready drops at the edge that samples clear. Everything else starts from the registered
  // copy, because clear reaches the slice late in the cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_seen <= 1'b0;
      state <= START;
      table_ready <= 1'b0;
      bank_req <= 1'b0;
      bank_we <= '0;
      write_entry <= 1'b0;
      write_new <= 1'b0;
      source_read <= 1'b0;
      dest_write <= 1'b0;
      probe_read <= 1'b0;
      probe_pipe <= '0;
      hop_ren <= 1'b0;
      hop_write <= 1'b0;
      hop_set <= '0;
      hop_clear <= '0;
      up_done <= 1'b0;
      up_fail <= 1'b0;
      ev_move <= 1'b0;
    end else begin
      clear_seen <= clear;
      state <= state_next;
      table_ready <= table_ready_next & !clear;
      bank_req <= bank_req_next;
      bank_we <= bank_we_next;
      write_entry <= write_entry_next;
      write_new <= write_new_next;
      source_read <= source_read_next;
      dest_write <= dest_write_next;
      probe_read <= probe_read_next;
      probe_pipe <= {probe_pipe[0], probe_read};
      hop_ren <= hop_ren_next;
      hop_write <= hop_write_next;
      hop_set <= hop_set_next;
      hop_clear <= hop_clear_next;
      up_done <= done_next;
      up_fail <= fail_next;
      ev_move <= dest_write;
    end
  end

  assign busy = (state != IDLE);

  // DATA REGISTERS
  always_ff @(posedge clk) begin
    sweep_row <= sweep_row_next;
    bank_row <= bank_row_next;
    bank_sel <= bank_sel_next;
    probe_issue <= probe_issue_next;
    probe_result <= probe_result_next;
    free_bucket <= free_bucket_next;
    last_free <= last_free_next;
    moved <= moved_next;
    hop_bucket <= hop_bucket_next;
  end

  // BANK WRITE DATA
  // A move writes the entry register of the compare stage straight through, in the cycle in which
  // it holds the source's entry.
  logic [ENTRY_W-1:0] new_entry;

  assign new_entry = {1'b1, up_index, up_key};
  assign bank_wdata = ({ENTRY_W{write_entry}} & rd_entry) | ({ENTRY_W{write_new}} & new_entry);

  // BITMAP WRITE
  logic        sweep_hop;
  logic [7:0]  hop_byte_mask;
  logic [63:0] hop_mask;
  logic [63:0] hop_data;

  assign sweep_hop = (state == SWEEP) & !sweep_row[ROW_W-1];
  assign hop_byte_mask = hop_set | hop_clear;
  assign hop_mask = 64'(hop_byte_mask) << {hop_bucket[2:0], 3'b000};
  assign hop_data = 64'(hop_set) << {hop_bucket[2:0], 3'b000};

  assign hop_even_wen = sweep_hop | (hop_write & !hop_bucket[3]);
  assign hop_even_waddr = sweep_hop ? sweep_row[HOP_ROW_W-1:0] : hop_bucket[BUCKET_W-1:4];
  assign hop_even_wdata = sweep_hop ? '0 : hop_data;
  assign hop_even_wmask = sweep_hop ? '1 : hop_mask;
  assign hop_odd_wen = sweep_hop | (hop_write & hop_bucket[3]);
  assign hop_odd_waddr = sweep_hop ? sweep_row[HOP_ROW_W-1:0] : hop_bucket[BUCKET_W-1:4];
  assign hop_odd_wdata = sweep_hop ? '0 : hop_data;
  assign hop_odd_wmask = sweep_hop ? '1 : hop_mask;

  // BITMAP COPY
  // The copy takes the merged rows at each pick and then the engine's own write of the next cycle.
  always_ff @(posedge clk) begin
    bypass_even <= hop_ren & hop_write & !hop_bucket[3] & (hop_bucket[BUCKET_W-1:4] == hop_even_raddr);
    bypass_odd <= hop_ren & hop_write & hop_bucket[3] & (hop_bucket[BUCKET_W-1:4] == hop_odd_raddr);
  end

  always_ff @(posedge clk) begin
    if (state == PICK) begin
      copy_even <= row_even;
      copy_odd <= row_odd;
    end else if (hop_write && !hop_bucket[3]) begin
      copy_even <= (copy_even & ~hop_mask) | (hop_data & hop_mask);
    end else if (hop_write && hop_bucket[3]) begin
      copy_odd <= (copy_odd & ~hop_mask) | (hop_data & hop_mask);
    end
  end

  // MOVE IN FLIGHT
  // A move is in flight from the cycle after its source read to its destination write. Lookups
  // issue only in cycles without an engine access, and in those cycles at most one move is open.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      move_active <= 1'b0;
    end else if (clear_seen) begin
      move_active <= 1'b0;
    end else if (source_read) begin
      move_active <= 1'b1;
    end else if (dest_write) begin
      move_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (move_load) begin
      move_src <= step_bucket;
      move_dst <= free_bucket;
    end
  end

endmodule

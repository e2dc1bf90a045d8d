// ============================================================================
// line_words_lemmas.sv : line phase invariants for the line length miter
// ============================================================================

module line_words_lemmas
  import dnu_pkg::*;
(
  input  logic        rst_n,
  input  logic        rec_valid,
  input  record_t     rec,
  input  logic [9:0]  cfg_line_words,
  input  logic        swap_allowed
);

  // The miter is used as it is, with its own comparisons and assumptions
  line_words_miter miter (
    .rst_n          (rst_n),
    .rec_valid      (rec_valid),
    .rec            (rec),
    .cfg_line_words (cfg_line_words),
    .swap_allowed   (swap_allowed)
  );

  // ==========================================================================
  // Original builder state
  // ==========================================================================
  // The close flag is the top bit of the builder's candidate_t.
  localparam int QUEUE_DEPTH = SLOTS + 1;
  localparam int COUNT_BITS  = $clog2(QUEUE_DEPTH) + 1;
  localparam int CLOSE_BIT   = 1 + 17 + 8 + SLOTS - 1;

  logic                   checking;
  logic                   line_open;
  logic                   build_start;
  logic                   building;
  logic                   flush_pending;
  logic                   first_record;
  logic                   done;
  logic                   tail;
  logic [COUNT_BITS-1:0]  queue_count;
  logic [QUEUE_DEPTH-1:0] close_queued;
  logic [QUEUE_DEPTH-1:0] close_not_last;
  logic [SLOTS-1:0]       active_valid;

  assign checking      = miter.checking;
  assign line_open     = miter.line_open;
  assign build_start   = miter.build_start;
  assign building      = miter.gold.building;
  assign flush_pending = miter.gold.flush_pending;
  assign first_record  = miter.gold.first_record;
  assign done          = miter.gold.done;
  assign tail          = miter.gold.tail;
  assign queue_count   = miter.gold.queue_count;
  assign active_valid  = miter.gold.active_valid;

  // The raw queue bits are held to the builder's own view of its two heads,
  // so that a wrong bit position fails the proof.
  logic close_bit_matches;

  assign close_bit_matches = miter.gold.head_first.close  == miter.gold.u_queue.entry[0][CLOSE_BIT] &&
                             miter.gold.head_second.close == miter.gold.u_queue.entry[1][CLOSE_BIT];

  // Entries beyond the count hold stale data and are not read
  always_comb begin
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      close_queued[e]   = (COUNT_BITS'(e) < queue_count) && miter.gold.u_queue.entry[e][CLOSE_BIT];
      close_not_last[e] = close_queued[e] && (COUNT_BITS'(e) != queue_count - COUNT_BITS'(1));
    end
  end

  // ==========================================================================
  // Line phases
  // ==========================================================================
  // A line goes from idle (waiting for its first record) through records,
  // flush and drain (the close candidate on its way through the queue) to
  // done, and after the swap to started, in which the next line may take its
  // first record. A reset returns to idle from any phase.
  logic phase_idle;
  logic phase_records;
  logic phase_flush;
  logic phase_drain;
  logic phase_done;
  logic phase_started;
  logic no_close;

  assign no_close = (close_queued == '0) && !tail;

  assign phase_idle    = !line_open && !build_start &&  building && !flush_pending &&  first_record && !done && no_close;
  assign phase_records =  line_open && !build_start &&  building && !flush_pending && !first_record && !done && no_close;
  assign phase_flush   =  line_open && !build_start && !building &&  flush_pending && !first_record && !done && no_close;
  assign phase_done    =  line_open && !build_start && !building && !flush_pending &&  first_record &&  done && no_close;

  // FALSE_LEMMA is a control that states first_record clear after the swap,
  // which is false, so its proof must fail
`ifdef FALSE_LEMMA
  assign phase_started = !line_open &&  build_start && !building && !flush_pending && !first_record &&  done && no_close;
`else
  assign phase_started = !line_open &&  build_start && !building && !flush_pending &&  first_record &&  done && no_close;
`endif

  // In drain a close can only be the last counted entry. Once it is taken
  // with a lone interval left, the tail write is all that remains.
  assign phase_drain   =  line_open && !build_start && !building && !flush_pending &&  first_record && !done &&
                          (close_not_last == '0) && !(tail && close_queued != '0);

  // The active slots fill from slot 0. The flush pushes one candidate for
  // each of them ahead of the close, so a gap would put a close in between.
  logic active_packed;

  assign active_packed = (active_valid & (active_valid + SLOTS'(1))) == '0;

  // ==========================================================================
  // Line length of an open line
  // ==========================================================================
  // Both builders hold the length sampled in the last cycle while a line is
  // open. The original loads it with the first record, which is taken only
  // in idle or started, where first_record is set.
  logic length_held;

  assign length_held = !line_open ||
                       (miter.gold_line_words == miter.previous_line_words &&
                        miter.gate_line_words == miter.previous_line_words);

  // LEMMAS_ASSUMED takes the invariants as assumptions, for a task whose
  // model has them proven by another. WEAK_LEMMA is a control that leaves out
  // the packed active slots, without which the induction must fail.
`ifdef LEMMAS_ASSUMED
  always_comb begin
    if (checking) begin
      assume (phase_idle || phase_records || phase_flush || phase_drain || phase_done || phase_started);
      assume (active_packed);
      assume (close_bit_matches);
      assume (length_held);
    end
  end
`else
  always_comb begin
    if (checking) begin
      assert (phase_idle || phase_records || phase_flush || phase_drain || phase_done || phase_started);
`ifndef WEAK_LEMMA
      assert (active_packed);
`endif
      assert (close_bit_matches);
      assert (length_held);
    end
  end
`endif

  // ==========================================================================
  // Phases reached
  // ==========================================================================
  always_comb begin
    cover (checking && phase_idle);
    cover (checking && phase_records);
    cover (checking && phase_flush);
    cover (checking && phase_drain && tail);
    cover (checking && phase_done);
    cover (checking && phase_started && miter.gold.take && !miter.gold.rec.last);
  end

endmodule

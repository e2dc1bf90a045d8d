// ============================================================================
// dnu_pkg.sv : sizes, formats and bundles of the dose normalizer
// ============================================================================
package dnu_pkg;

  // Sizing
  localparam int RESOLVERS       = 8;
  localparam int BANDS           = 6;
  localparam int PIXEL_BITS      = 10;
  localparam int WORD_BITS       = PIXEL_BITS * RESOLVERS;
  localparam int UNITS_PER_PIXEL = 16;
  localparam int WORD_UNITS      = UNITS_PER_PIXEL * RESOLVERS;
  localparam int MAX_LINE_WORDS  = 4096 / RESOLVERS;
  localparam int LINE_WORDS_BITS = 10;
  localparam int SLOTS           = 8;
  localparam int MAX_SHAPES      = 255;

  // Queues
  localparam int IN_FIFO_DEPTH   = 16;
  localparam int OUT_FIFO_DEPTH  = 16;
  localparam int RESOLVER_DEPTH  = 6;

  // Line numbering
  localparam int STRIPE_LINES    = 65532;
  localparam int STRIPE_STEPS    = 10922;

  // Record, line in bits 15:0
  typedef struct packed {
    logic        last;
    logic        mode;
    logic [3:0]  prio;
    logic [9:0]  dose;
    logic [15:0] x1;
    logic [15:0] x0;
    logic [15:0] line;
  } record_t;

  // Stack entry, bit 15 zero
  typedef struct packed {
    logic        zero;
    logic        mode;
    logic [3:0]  prio;
    logic [9:0]  dose;
  } entry_t;

  // Interval table entry, start in bits 15:0
  typedef struct packed {
    logic [7:0]  slot_mask;
    logic [7:0]  row;
    logic [15:0] start;
  } interval_t;

  // Shape of word 0 for the resolvers' word 0 totals. The pixels at its start
  // (head) and end (tail) take their own cover, every other pixel of the
  // shape is covered whole. A shape within one pixel has head and tail there,
  // with its cover given as the head's.
  typedef struct packed {
    logic                 valid;
    logic [RESOLVERS-1:0] pixels;
    logic [RESOLVERS-1:0] head;
    logic [RESOLVERS-1:0] tail;
    logic [4:0]           head_cover;
    logic [14:0]          head_weight;
    logic [4:0]           tail_cover;
    logic [14:0]          tail_weight;
    entry_t               entry;
  } first_shape_t;

  // Sweep to resolver bundle, positions local to the word
  typedef struct packed {
    logic         valid;
    logic         first;
    logic         last;
    logic         preloaded;
    logic [127:0] base_row;
    logic         repl_valid;
    logic [2:0]   repl_slot;
    logic [15:0]  repl_entry;
    logic         a_valid;
    logic [7:0]   a_start;
    logic [7:0]   a_end;
    logic [7:0]   a_mask;
    logic         b_valid;
    logic [7:0]   b_start;
    logic [7:0]   b_end;
    logic [7:0]   b_mask;
  } present_t;

endpackage

// ============================================================================
// dnu_tb_pkg.sv : scoreboard model and stimulus of the bench
// ============================================================================
`timescale 1ns / 1ps

package dnu_tb_pkg;

  import dnu_pkg::*;

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam int LAST_LATER_DISTANCE = 5460;
  localparam int MAX_POSITION        = 65535;

  // Status bits
  localparam int STATUS_CREDIT_ERROR  = 0;
  localparam int STATUS_ORDER_DROP    = 1;
  localparam int STATUS_OVERLAP_DROP  = 2;
  localparam int STATUS_CAPACITY_DROP = 3;
  localparam int STATUS_STEP_DROP     = 4;
  localparam int STATUS_LINE_CLOSED   = 5;
  localparam int STATUS_DOSE_CLAMPED  = 6;
  localparam int STATUS_CORE_READY    = 8;
  localparam int STATUS_BUSY          = 9;

  // Register addresses
  localparam logic [15:0] ADDRESS_ID           = 16'h0000;
  localparam logic [15:0] ADDRESS_CTRL         = 16'h0004;
  localparam logic [15:0] ADDRESS_LINE_WORDS   = 16'h0008;
  localparam logic [15:0] ADDRESS_CREDIT_INIT  = 16'h000C;
  localparam logic [15:0] ADDRESS_STATUS       = 16'h0010;
  localparam logic [15:0] ADDRESS_DROP_COUNT   = 16'h0014;
  localparam logic [15:0] ADDRESS_CLOSE_COUNT  = 16'h0018;
  localparam logic [15:0] ADDRESS_STEP_COUNT   = 16'h001C;
  localparam logic [15:0] ADDRESS_CREDIT_COUNT = 16'h0020;
  localparam logic [15:0] ADDRESS_DOSE_LIMIT   = 16'h0024;

  localparam logic [31:0] ID_VALUE         = 32'h444E_0002 | (RESOLVERS << 8);
  localparam int          DOSE_LIMIT_RESET = 'h3FF;

  // ==========================================================================
  // Accepted shape and verdicts
  // ==========================================================================
  typedef struct {
    int unsigned x0;
    int unsigned x1;
    int unsigned dose;
    int unsigned prio;
    bit          mode;
  } shape_t;

  typedef enum int {
    KEPT,
    NO_SHAPE,
    DROPPED_ORDER,
    DROPPED_CAPACITY,
    DROPPED_OVERLAP
  } verdict_t;

  // Record builder
  function automatic logic [63:0] make_record(int line, int x0, int x1, int dose,
                                              int prio, bit mode, bit last);
    record_t record;
    record.line = line[15:0];
    record.x0   = x0[15:0];
    record.x1   = x1[15:0];
    record.dose = dose[9:0];
    record.prio = prio[3:0];
    record.mode = mode;
    record.last = last;
    return record;
  endfunction

  // ==========================================================================
  // One line of one band
  // ==========================================================================
  class line_model;
    int          line;
    int          words;
    int unsigned length;
    shape_t      shapes[$];
    longint      last_cycle;
    int unsigned pixels[];

    function new(int line, int words);
      this.line   = line;
      this.words  = words;
      this.length = words * WORD_UNITS;
      last_cycle  = -1;
    endfunction

    // Acceptance rules in their order
    function verdict_t add(record_t record);
      shape_t      shape;
      int unsigned overlapping;
      shape.x0   = record.x0;
      shape.x1   = (record.x1 > length) ? length : record.x1;
      shape.dose = record.dose;
      shape.prio = record.prio;
      shape.mode = record.mode;
      if (shape.x0 >= length || shape.x1 <= shape.x0)
        return NO_SHAPE;
      if (shapes.size() > 0 && shape.x0 < shapes[shapes.size() - 1].x0)
        return DROPPED_ORDER;
      if (shapes.size() >= MAX_SHAPES)
        return DROPPED_CAPACITY;
      overlapping = 0;
      foreach (shapes[i])
        if (shapes[i].x1 > shape.x0)
          overlapping++;
      if (overlapping >= SLOTS)
        return DROPPED_OVERLAP;
      shapes.push_back(shape);
      return KEPT;
    endfunction

    // Pixel rule over the whole line
    function void resolve();
      int          next;
      int          active[$];
      int unsigned low;
      int unsigned high;
      int          top;
      bit          weighted;
      int unsigned highest;
      int unsigned sum;
      int unsigned coverage_sum;
      int unsigned coverage;
      shape_t      shape;

      pixels = new[words * RESOLVERS];
      next   = 0;
      for (int p = 0; p < words * RESOLVERS; p++) begin
        low  = p * UNITS_PER_PIXEL;
        high = low + UNITS_PER_PIXEL;

        // Shapes meeting this pixel
        while (next < shapes.size() && shapes[next].x0 < high) begin
          active.push_back(next);
          next++;
        end
        for (int a = active.size() - 1; a >= 0; a--)
          if (shapes[active[a]].x1 <= low)
            active.delete(a);

        // Top priority set
        top          = -1;
        weighted     = 1;
        highest      = 0;
        sum          = 0;
        coverage_sum = 0;
        foreach (active[a]) begin
          shape    = shapes[active[a]];
          coverage = ((shape.x1 < high) ? shape.x1 : high) - ((shape.x0 > low) ? shape.x0 : low);
          if (int'(shape.prio) > top) begin
            top          = shape.prio;
            weighted     = shape.mode;
            highest      = shape.dose;
            sum          = shape.dose * coverage;
            coverage_sum = coverage;
          end else if (int'(shape.prio) == top) begin
            weighted      = weighted & shape.mode;
            highest       = (shape.dose > highest) ? shape.dose : highest;
            sum          += shape.dose * coverage;
            coverage_sum += coverage;
          end
        end

        // Dose
        if (top < 0)
          pixels[p] = 0;
        else if (weighted)
          pixels[p] = (2 * sum + coverage_sum) / (2 * coverage_sum);
        else
          pixels[p] = highest;
      end
    endfunction
  endclass

  // ==========================================================================
  // One completed step, six lines
  // ==========================================================================
  class step_model;
    int        step;
    int        words;
    line_model lines[BANDS];
    longint    complete_cycle;
    bit        buffer_free;
  endclass

  // ==========================================================================
  // Steering, partitions and counters of the core
  // ==========================================================================
  class dnu_model;
    int          line_words;

    // Steering state
    bit          have_step;
    int          current_step;
    bit          seen_last[BANDS];
    bit          complete;
    line_model   open_lines[BANDS];
    step_model   finished[$];

    // Counters since the model started
    int unsigned drop_count;
    int unsigned close_count;
    int unsigned step_count;
    int unsigned order_drops;
    int unsigned capacity_drops;
    int unsigned overlap_drops;
    int unsigned step_drops;
    int unsigned records_taken;
    int unsigned beats_taken;
    bit [6:0]    sticky;

    function new();
      line_words = MAX_LINE_WORDS;
      reset_core();
      drop_count     = 0;
      close_count    = 0;
      step_count     = 0;
      order_drops    = 0;
      capacity_drops = 0;
      overlap_drops  = 0;
      step_drops     = 0;
      records_taken  = 0;
      beats_taken    = 0;
      sticky         = '0;
    endfunction

    // Core reset empties the steering, partitions and pixel link
    function void reset_core();
      have_step = 0;
      complete  = 0;
      foreach (seen_last[b]) begin
        seen_last[b]  = 0;
        open_lines[b] = null;
      end
      finished.delete();
    endfunction

    function bit all_seen();
      foreach (seen_last[b])
        if (!seen_last[b])
          return 0;
      return 1;
    endfunction

    function void count_step_drop();
      step_drops++;
      count_drop();
      sticky[STATUS_STEP_DROP] = 1;
    endfunction

    function void count_drop();
      if (drop_count < 65535)
        drop_count++;
    endfunction

    function void open_step(int step);
      have_step    = 1;
      current_step = step;
      complete     = 0;
      for (int b = 0; b < BANDS; b++) begin
        seen_last[b]  = 0;
        open_lines[b] = new(step * BANDS + b, line_words);
      end
    endfunction

    // Hand the step to the output queue
    function void finish_step(longint cycle);
      step_model done;
      done                = new();
      done.step           = current_step;
      done.words          = open_lines[0].words;
      done.complete_cycle = cycle;
      done.buffer_free    = (finished.size() == 0);
      for (int b = 0; b < BANDS; b++) begin
        done.lines[b] = open_lines[b];
        done.lines[b].resolve();
      end
      finished.push_back(done);
      complete   = 1;
      step_count = (step_count + 1) & 32'hFFFF;
    endfunction

    function void take_beat(logic [127:0] beat, longint cycle);
      beats_taken++;
      take_record(beat[63:0], cycle);
      take_record(beat[127:64], cycle);
    endfunction

    function void take_record(record_t record, longint cycle);
      bit          has_shape;
      int unsigned length;
      int unsigned clipped;
      int          band;
      int          step;
      int          distance;
      int          closes;
      verdict_t    verdict;

      // Empty slots
      length    = line_words * WORD_UNITS;
      clipped   = (record.x1 > length) ? length : record.x1;
      has_shape = (record.x0 < length) && (clipped > record.x0);
      if (!has_shape && !record.last)
        return;
      records_taken++;

      // Line numbers outside the stripe
      if (record.line >= STRIPE_LINES) begin
        count_step_drop();
        return;
      end
      band = record.line % BANDS;
      step = record.line / BANDS;

      // Step on the ring
      if (!have_step)
        open_step(step);
      distance = (step - current_step + STRIPE_STEPS) % STRIPE_STEPS;
      if (distance > LAST_LATER_DISTANCE) begin
        count_step_drop();
        return;
      end
      if (distance == 0 && seen_last[band]) begin
        count_step_drop();
        return;
      end
      if (distance != 0) begin
        if (!complete) begin
          closes = 0;
          for (int b = 0; b < BANDS; b++)
            if (!seen_last[b]) begin
              seen_last[b]             = 1;
              open_lines[b].last_cycle = cycle;
              closes++;
            end
          close_count = (close_count + closes > 65535) ? 65535 : close_count + closes;
          sticky[STATUS_LINE_CLOSED] = 1;
          finish_step(cycle);
        end
        open_step(step);
      end

      // Partition acceptance
      verdict = open_lines[band].add(record);
      case (verdict)
        DROPPED_ORDER: begin
          order_drops++;
          count_drop();
          sticky[STATUS_ORDER_DROP] = 1;
        end
        DROPPED_CAPACITY: begin
          capacity_drops++;
          count_drop();
          sticky[STATUS_CAPACITY_DROP] = 1;
        end
        DROPPED_OVERLAP: begin
          overlap_drops++;
          count_drop();
          sticky[STATUS_OVERLAP_DROP] = 1;
        end
        default: ;
      endcase

      // Line and step end
      if (record.last) begin
        seen_last[band]             = 1;
        open_lines[band].last_cycle = cycle;
        if (all_seen())
          finish_step(cycle);
      end
    endfunction
  endclass

  // ==========================================================================
  // Stimulus: lines of a step, their interleaving and beats
  // ==========================================================================
  typedef struct {
    logic [127:0] data;
    int           gap;
  } beat_t;

  localparam int ORDER_ROUND_ROBIN = 0;
  localparam int ORDER_RANDOM      = 1;
  localparam int ORDER_SEQUENTIAL  = 2;

  // Records of one line. Each line's queue is a class of its own, because an
  // array of queues inside a class loses its pushes in the compiled simulator.
  class record_list;
    logic [63:0] items[$];

    function void push(logic [63:0] record);
      items.push_back(record);
    endfunction

    function logic [63:0] pop();
      return items.pop_front();
    endfunction

    function int size();
      return items.size();
    endfunction

    function void clear();
      items.delete();
    endfunction
  endclass

  class stimulus_source;
    dnu_model    model;
    record_list  lines[BANDS];
    logic [63:0] flat[$];
    beat_t       beats[$];
    int          next_step;

    function new(dnu_model model);
      this.model = model;
      next_step  = 0;
      foreach (lines[b])
        lines[b] = new();
    endfunction

    // Access from the bench module
    function void flat_push(logic [63:0] record);
      flat.push_back(record);
    endfunction

    function void flat_insert(int index, logic [63:0] record);
      flat.insert(index, record);
    endfunction

    function int flat_size();
      return flat.size();
    endfunction

    function void push_beat(beat_t beat);
      beats.push_back(beat);
    endfunction

    function int beat_count();
      return beats.size();
    endfunction

    function int next_gap();
      return beats[0].gap;
    endfunction

    function beat_t next_beat();
      return beats.pop_front();
    endfunction

    function void clear_beats();
      beats.delete();
    endfunction

    function int line_of(int step, int band);
      return (step % STRIPE_STEPS) * BANDS + band;
    endfunction

    function int random_dose();
      return $urandom_range(1, 1023);
    endfunction

    function logic [63:0] empty_slot();
      int x0;
      x0 = $urandom_range(0, 65535);
      return make_record($urandom_range(0, 65535), x0, $urandom_range(0, x0), random_dose(),
                         $urandom_range(0, 15), 1'($urandom), 0);
    endfunction

    function logic [63:0] set_last(logic [63:0] record);
      record_t fields;
      fields      = record;
      fields.last = 1;
      return fields;
    endfunction

    function void clear_lines();
      for (int b = 0; b < BANDS; b++)
        lines[b].clear();
      flat.delete();
    endfunction

    function void add_record(int band, logic [63:0] record);
      lines[band].push(record);
    endfunction

    // One record with last, carrying a shape
    function void add_single_line(int step, int band, int x0, int x1, int prio, bit mode);
      add_record(band, make_record(line_of(step, band), x0, x1, random_dose(), prio, mode, 1));
    endfunction

    function void add_last_only(int step, int band);
      add_record(band, make_record(line_of(step, band), 7, 7, 0, 0, 0, 1));
    endfunction

    // Eight shapes over every position, one start every spacing units
    function void add_full_stack_line(int step, int band, int offset, int spacing, int starts,
                                      int prio, bit last);
      int line;
      int end_position;
      int x0;
      int x1;
      line         = line_of(step, band);
      end_position = (model.line_words * WORD_UNITS > MAX_POSITION) ? MAX_POSITION
                                                                    : model.line_words * WORD_UNITS;
      if (starts <= 0)
        starts = (end_position - UNITS_PER_PIXEL - 1 - offset) / spacing;
      for (int j = 0; j < SLOTS; j++) begin
        x1 = (j + 1 > starts) ? end_position : offset + spacing * (j + 1);
        add_record(band, make_record(line, offset, x1, random_dose(), prio, 1,
                                     last && starts == 0 && j == SLOTS - 1));
      end
      for (int m = 1; m <= starts; m++) begin
        x0 = offset + spacing * m;
        x1 = (m > starts - SLOTS) ? end_position : offset + spacing * (m + SLOTS);
        add_record(band, make_record(line, x0, x1, random_dose(), prio, 1, last && m == starts));
      end
    endfunction

    // Random shapes in order, at most eight deep unless a drop is asked for
    function void add_random_line(int step, int band, int count, int max_length, int prio_max,
                                  int mode_policy, int overlap_drop_percent);
      int          line;
      int          length;
      int          x;
      int          x1;
      int          advance;
      int          earliest;
      bit          mode;
      int          ends[$];
      logic [63:0] records[$];

      line    = line_of(step, band);
      length  = model.line_words * WORD_UNITS;
      x       = $urandom_range(0, length / 4);
      advance = (count > 0) ? (2 * length) / (count + 1) : length;
      for (int i = 0; i < count; i++) begin
        if ($urandom_range(0, 3) != 0)
          x += $urandom_range(0, advance);
        if (x >= length)
          break;
        for (int e = ends.size() - 1; e >= 0; e--)
          if (ends[e] <= x)
            ends.delete(e);

        // Full stack: move to the first end unless a drop is wanted
        if (ends.size() >= SLOTS && $urandom_range(0, 99) >= overlap_drop_percent) begin
          earliest = ends[0];
          foreach (ends[e])
            if (ends[e] < earliest)
              earliest = ends[e];
          x = earliest;
          for (int e = ends.size() - 1; e >= 0; e--)
            if (ends[e] <= x)
              ends.delete(e);
          if (x >= length)
            break;
        end

        x1 = x + $urandom_range(1, max_length);
        if ($urandom_range(0, 49) == 0)
          x1 = length + $urandom_range(0, 64);
        if (x1 > MAX_POSITION)
          x1 = MAX_POSITION;
        case (mode_policy)
          0:       mode = 1;
          1:       mode = 0;
          default: mode = ($urandom_range(0, 3) != 0);
        endcase
        records.push_back(make_record(line, x, x1, random_dose(), $urandom_range(0, prio_max),
                                      mode, 0));
        if (ends.size() < SLOTS)
          ends.push_back((x1 > length) ? length : x1);
      end

      // Line end on the final shape or on a record of its own
      if (records.size() == 0 || $urandom_range(0, 4) == 0)
        records.push_back(make_record(line, $urandom_range(0, 65535), 0, 0, 0, 0, 1));
      else
        records[records.size() - 1] = set_last(records[records.size() - 1]);
      foreach (records[r])
        add_record(band, records[r]);
    endfunction

    // One shape a word, its start and dose from the word's index
    function void add_indexed_line(int step, int band);
      int line;
      int x0;
      line = line_of(step, band);
      for (int w = 0; w < model.line_words; w++) begin
        x0 = w * WORD_UNITS + (w % RESOLVERS) * UNITS_PER_PIXEL;
        add_record(band, make_record(line, x0, (w + 1) * WORD_UNITS, 1 + (37 * w + 101 * band) % 1023, 1, 0,
                                     w == model.line_words - 1));
      end
    endfunction

    // Doses just below, at and above a limit, and at both ends of the range
    function int limit_dose(int limit, int pick, bit at_most);
      int dose;
      case (pick % 6)
        0:       dose = limit;
        1:       dose = (limit > 0) ? limit - 1 : 0;
        2:       dose = (limit < 1023) ? limit + 1 : 1023;
        3:       dose = 1023;
        4:       dose = 0;
        default: dose = $urandom_range(0, 1023);
      endcase
      if (at_most && dose > limit)
        dose = limit;
      return dose;
    endfunction

    // Shapes of one priority with doses around a limit, some in pairs, at
    // most 7.5 a word so that lines of 32 words stay within 255 shapes.
    // Pixel 1 of every word but word 0 has three shapes from its start, two
    // of which end at an odd unit, so that the second interval keeps the
    // first one's stack and the sweep can present both in one cycle. Their
    // doses give the pixel's numerator 2S + C a remainder within 4 of 2C, so
    // that an error of 4 in it moves the weighted dose.
    function void add_limit_line(int step, int band, int limit, bit weighted, bit at_most);
      int          line;
      int          x;
      int          split;
      int          coverage;
      int          numerator;
      int          doses[3];
      logic [63:0] records[$];

      line = line_of(step, band);
      for (int w = 0; w < model.line_words; w++) begin
        x = w * WORD_UNITS;

        // Pixel 0
        records.push_back(make_record(line, x, x + UNITS_PER_PIXEL, limit_dose(limit, w, at_most), 2,
                                      weighted, 0));

        // Pixel 1
        x += UNITS_PER_PIXEL;
        if (w > 0) begin
          split    = 2 * (w % 8) + 1;
          coverage = 2 * split + UNITS_PER_PIXEL;
          do begin
            foreach (doses[d])
              doses[d] = $urandom_range(0, 1023);
            numerator = 2 * (split * (doses[0] + doses[2]) + UNITS_PER_PIXEL * doses[1]) + coverage;
          end while ((doses[0] + doses[2]) % 2 != 0 || numerator % (2 * coverage) < 2 * coverage - 4);
          if (at_most) begin
            doses[0] = limit;
            doses[1] = (limit > 0) ? limit - 1 : 0;
            doses[2] = limit;
          end
          records.push_back(make_record(line, x, x + split, doses[0], 2, weighted, 0));
          records.push_back(make_record(line, x, x + UNITS_PER_PIXEL, doses[1], 2, weighted, 0));
          records.push_back(make_record(line, x, x + split, doses[2], 2, weighted, 0));
        end else begin
          records.push_back(make_record(line, x, x + UNITS_PER_PIXEL, limit_dose(limit, 1, at_most), 2,
                                        weighted, 0));
        end

        // Pixels 2 to 7, two at a time, a pair of shapes in every other word
        for (int p = 2; p < RESOLVERS; p += 2) begin
          x = w * WORD_UNITS + p * UNITS_PER_PIXEL;
          records.push_back(make_record(line, x, x + 2 * UNITS_PER_PIXEL, limit_dose(limit, w + p, at_most), 2,
                                        weighted, 0));
          if (p == 2 && w % 2 == 0)
            records.push_back(make_record(line, x + 5, x + 2 * UNITS_PER_PIXEL,
                                          limit_dose(limit, 2 * w + 3, at_most), 2, weighted, 0));
        end
      end
      records[records.size() - 1] = set_last(records[records.size() - 1]);
      foreach (records[r])
        add_record(band, records[r]);
    endfunction

    // One step: a weighted line in band 0, a max line in band 1, and a shape
    // over the whole line in the other bands
    function void queue_limit_step(int limit, bit at_most);
      clear_lines();
      add_limit_line(next_step, 0, limit, 1, at_most);
      add_limit_line(next_step, 1, limit, 0, at_most);
      for (int b = 2; b < BANDS; b++)
        add_record(b, make_record(line_of(next_step, b), 0, model.line_words * WORD_UNITS,
                                  limit_dose(limit, b, at_most), 1, b % 2 == 0, 1));
      next_step++;
      queue_step(ORDER_ROUND_ROBIN);
    endfunction

    // Six lines into one record order
    function void interleave(int order);
      int remaining;
      int pick;
      int band;
      case (order)
        ORDER_SEQUENTIAL: begin
          for (int b = 0; b < BANDS; b++)
            while (lines[b].size() > 0)
              flat.push_back(lines[b].pop());
        end
        ORDER_RANDOM: begin
          forever begin
            remaining = 0;
            for (int b = 0; b < BANDS; b++)
              remaining += lines[b].size();
            if (remaining == 0)
              break;
            pick = $urandom_range(0, remaining - 1);
            band = 0;
            while (pick >= lines[band].size()) begin
              pick -= lines[band].size();
              band++;
            end
            flat.push_back(lines[band].pop());
          end
        end
        default: begin
          forever begin
            remaining = 0;
            for (int b = 0; b < BANDS; b++)
              if (lines[b].size() > 0) begin
                flat.push_back(lines[b].pop());
                remaining++;
              end
            if (remaining == 0)
              break;
          end
        end
      endcase
    endfunction

    // Two slots a beat, with optional empty slots and idle gaps
    function void pack_beats(int pad_percent, int gap_percent, int gap_max);
      beat_t beat;
      while (flat.size() > 0) begin
        if ($urandom_range(0, 99) < pad_percent)
          beat.data[63:0] = empty_slot();
        else
          beat.data[63:0] = flat.pop_front();
        if (flat.size() == 0 || $urandom_range(0, 99) < pad_percent)
          beat.data[127:64] = empty_slot();
        else
          beat.data[127:64] = flat.pop_front();
        beat.gap = ($urandom_range(0, 99) < gap_percent) ? $urandom_range(1, gap_max) : 0;
        beats.push_back(beat);
      end
    endfunction

    function void queue_step(int order, int pad_percent = 0, int gap_percent = 0, int gap_max = 1);
      interleave(order);
      pack_beats(pad_percent, gap_percent, gap_max);
    endfunction

    function void queue_flat();
      pack_beats(0, 0, 1);
    endfunction

    // A step of one one-record line in every band
    function void queue_simple_step();
      clear_lines();
      for (int b = 0; b < BANDS; b++)
        add_single_line(next_step, b, $urandom_range(0, 200), $urandom_range(201, 900),
                        $urandom_range(0, 3), 1'($urandom));
      next_step++;
      queue_step(ORDER_ROUND_ROBIN);
    endfunction

    // Steps of short random lines
    function void queue_steps(int count);
      for (int s = 0; s < count; s++) begin
        clear_lines();
        for (int b = 0; b < BANDS; b++)
          add_random_line(next_step, b, 6, 300, 2, 2, 0);
        next_step++;
        queue_step(ORDER_ROUND_ROBIN, 5, 5, 3);
      end
    endfunction
  endclass

endpackage

// ============================================================================
// dnu_line_model.sv : shapes, interval tables and the pixel rule
// ============================================================================
package dnu_line_model;

  import dnu_pkg::*;

  typedef struct {
    int x0;
    int x1;
    int dose;
    int prio;
    int mode;
  } shape_t;

  typedef struct {
    int start;
    int row;
    int mask;
  } table_interval_t;

  typedef int coverage_map_t [int];

  // Stack entry of a shape, as the rows hold it
  function automatic int entry_of(shape_t shape);
    return (shape.mode << 14) | (shape.prio << 10) | shape.dose;
  endfunction

  function automatic int overlap(int x0, int x1, int low, int high);
    int start;
    int stop;
    start = (x0 > low) ? x0 : low;
    stop  = (x1 < high) ? x1 : high;
    return (stop > start) ? stop - start : 0;
  endfunction

  // --------------------------------------------------------------------------
  // Pixel rule over (entry, coverage) pairs, coverage summed per entry
  // --------------------------------------------------------------------------
  function automatic int resolve(coverage_map_t covers);
    int top_prio;
    int any;
    int weighted;
    int max_dose;
    longint weight_sum;
    longint cover_sum;
    any      = 0;
    top_prio = -1;
    foreach (covers[entry]) begin
      if (covers[entry] > 0 && ((entry >> 10) & 15) > top_prio) begin
        top_prio = (entry >> 10) & 15;
        any      = 1;
      end
    end
    if (!any) begin
      return 0;
    end
    weighted   = 1;
    max_dose   = 0;
    weight_sum = 0;
    cover_sum  = 0;
    foreach (covers[entry]) begin
      if (covers[entry] > 0 && ((entry >> 10) & 15) == top_prio) begin
        if (((entry >> 14) & 1) == 0) begin
          weighted = 0;
        end
        if ((entry & 1023) > max_dose) begin
          max_dose = entry & 1023;
        end
        weight_sum += longint'(entry & 1023) * covers[entry];
        cover_sum  += covers[entry];
      end
    end
    if (weighted) begin
      return int'((2 * weight_sum + cover_sum) / (2 * cover_sum));
    end
    return max_dose;
  endfunction

  // Coverage of one pixel by the shapes, summed per entry value
  function automatic coverage_map_t shape_coverage(shape_t shapes[$], int pixel);
    coverage_map_t covers;
    foreach (shapes[k]) begin
      int c;
      c = overlap(shapes[k].x0, shapes[k].x1, pixel * UNITS_PER_PIXEL, (pixel + 1) * UNITS_PER_PIXEL);
      if (c > 0) begin
        if (covers.exists(entry_of(shapes[k]))) begin
          covers[entry_of(shapes[k])] += c;
        end else begin
          covers[entry_of(shapes[k])] = c;
        end
      end
    end
    return covers;
  endfunction

  // Direct pixel rule: highest priority, weighted only if every top shape is
  function automatic int shape_dose(shape_t shapes[$], int pixel);
    int top_prio;
    int weighted;
    int max_dose;
    longint weight_sum;
    longint cover_sum;
    top_prio = -1;
    foreach (shapes[k]) begin
      if (overlap(shapes[k].x0, shapes[k].x1, pixel * 16, pixel * 16 + 16) > 0 && shapes[k].prio > top_prio) begin
        top_prio = shapes[k].prio;
      end
    end
    if (top_prio < 0) begin
      return 0;
    end
    weighted   = 1;
    max_dose   = 0;
    weight_sum = 0;
    cover_sum  = 0;
    foreach (shapes[k]) begin
      int c;
      c = overlap(shapes[k].x0, shapes[k].x1, pixel * 16, pixel * 16 + 16);
      if (c > 0 && shapes[k].prio == top_prio) begin
        weighted   = weighted & shapes[k].mode;
        max_dose   = (shapes[k].dose > max_dose) ? shapes[k].dose : max_dose;
        weight_sum += longint'(shapes[k].dose) * c;
        cover_sum  += c;
      end
    end
    if (weighted) begin
      return int'((2 * weight_sum + cover_sum) / (2 * cover_sum));
    end
    return max_dose;
  endfunction

  // --------------------------------------------------------------------------
  // Interval table and rows from a shape list sorted by x0
  // --------------------------------------------------------------------------
  // Shapes that start at one position and need a used slot share one new
  // row, so neighbouring intervals can differ in several slots. With
  // force_new_row set, a new row opens even where an unused slot exists,
  // except for the first interval, which always takes row 0.
  function automatic int build_table(shape_t shapes[$], int length, int force_new_row,
                                     ref table_interval_t intervals[$], ref logic [127:0] rows[$]);
    int               bounds[$];
    int               slot_shape[SLOTS];
    int               entry[SLOTS];
    int               row_used;
    int               row_index;
    bit               seen[int];
    bounds.push_back(0);
    seen[0] = 1;
    foreach (shapes[k]) begin
      if (!seen.exists(shapes[k].x0)) begin
        bounds.push_back(shapes[k].x0);
        seen[shapes[k].x0] = 1;
      end
      if (shapes[k].x1 < length && !seen.exists(shapes[k].x1)) begin
        bounds.push_back(shapes[k].x1);
        seen[shapes[k].x1] = 1;
      end
    end
    bounds.sort();
    intervals.delete();
    rows.delete();
    for (int s = 0; s < SLOTS; s++) begin
      slot_shape[s] = -1;
      entry[s]      = 0;
    end
    row_used  = 0;
    row_index = 0;
    foreach (bounds[b]) begin
      int position;
      int mask;
      int changes[$];
      position = bounds[b];

      // Retire shapes that end here
      for (int s = 0; s < SLOTS; s++) begin
        if (slot_shape[s] >= 0 && shapes[slot_shape[s]].x1 <= position) begin
          slot_shape[s] = -1;
        end
      end

      // Place shapes that start here
      foreach (shapes[k]) begin
        if (shapes[k].x0 == position) begin
          int chosen;
          chosen = -1;
          for (int s = 0; s < SLOTS; s++) begin
            if (chosen < 0 && slot_shape[s] < 0 && !row_used[s] && (!force_new_row || intervals.size() == 0)) begin
              chosen = s;
            end
          end
          if (chosen >= 0) begin
            slot_shape[chosen] = k;
            entry[chosen]      = entry_of(shapes[k]);
          end else begin
            for (int s = 0; s < SLOTS; s++) begin
              if (chosen < 0 && slot_shape[s] < 0) begin
                chosen = s;
              end
            end
            if (chosen < 0) begin
              return 0;
            end
            slot_shape[chosen] = k;
            changes.push_back(chosen);
          end
        end
      end

      // One new row for every change at this position
      if (changes.size() > 0) begin
        logic [127:0] finished;
        for (int s = 0; s < SLOTS; s++) begin
          finished[16*s +: 16] = 16'(entry[s]);
        end
        rows.push_back(finished);
        row_index++;
        row_used = 0;
        foreach (changes[c]) begin
          entry[changes[c]] = entry_of(shapes[slot_shape[changes[c]]]);
        end
      end

      mask = 0;
      for (int s = 0; s < SLOTS; s++) begin
        if (slot_shape[s] >= 0) begin
          mask |= 1 << s;
        end
      end
      row_used |= mask;
      intervals.push_back('{start: position, row: row_index, mask: mask});
    end
    begin
      logic [127:0] finished;
      for (int s = 0; s < SLOTS; s++) begin
        finished[16*s +: 16] = 16'(entry[s]);
      end
      rows.push_back(finished);
    end
    if (intervals.size() > 511 || rows.size() > 256) begin
      return 0;
    end
    return 1;
  endfunction

  // --------------------------------------------------------------------------
  // Shape lists
  // --------------------------------------------------------------------------
  // Random shapes sorted by x0, never more than eight over one position
  function automatic void random_shapes(ref shape_t shapes[$], input int length, input int count,
                                        input int max_gap, input int max_length, input int weighted_share);
    int x0;
    shapes.delete();
    x0 = $urandom_range(0, max_gap);
    for (int k = 0; k < count && x0 < length; k++) begin
      shape_t shape;
      int     active;
      shape.x0   = x0;
      shape.x1   = x0 + 1 + $urandom_range(0, max_length - 1);
      shape.x1   = (shape.x1 > length) ? length : shape.x1;
      shape.dose = $urandom_range(0, 1023);
      shape.prio = $urandom_range(0, 3);
      shape.mode = ($urandom_range(0, 99) < weighted_share) ? 1 : 0;
      active = 0;
      foreach (shapes[j]) begin
        if (shapes[j].x1 > x0) begin
          active++;
        end
      end
      if (active < SLOTS) begin
        shapes.push_back(shape);
      end
      x0 += $urandom_range(0, max_gap);
    end
  endfunction

endpackage

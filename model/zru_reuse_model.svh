// Reuse bit of ZSTAT
class zru_reuse_model;

  typedef enum int {REUSE_ZERO, REUSE_ONE, REUSE_EITHER} level_t;

  // One mismatching record. Its report reaches the node after the record is accepted and no later than 16
  // ring_clk cycles after the last beat of its block has left.
  typedef struct {
    int key;
    bit sure;
    level_t enable;
    real first;
    real last;
    bit open;
  } report_t;

  localparam int REPORT_CYCLES = 16;

  real ring_period;
  report_t reports[$];
  level_t enable;
  real cleared;
  bit set_known;
  bit set_maybe;
  real reset_start;

  function new(real ring_period);
    this.ring_period = ring_period;
    enable = REUSE_ZERO;
    cleared = 0.0;
    set_known = 1'b0;
    set_maybe = 1'b0;
    reset_start = 0.0;
  endfunction

  static function level_t merge(level_t a, level_t b);
    return a == b ? a : REUSE_EITHER;
  endfunction

  static function string level_text(level_t level);
    case (level)
      REUSE_ZERO: return "0";
      REUSE_ONE: return "1";
      default: return "either";
    endcase
  endfunction

  // record that case 1 gives a slot of other coefficients, under every candidate setting (sure) or some
  function void accept(int key, bit sure, real now);
    report_t report;
    report.key = key;
    report.sure = sure;
    report.enable = enable;
    report.first = now;
    report.last = 0.0;
    report.open = 1'b1;
    reports.push_back(report);
  endfunction

  // last beat of a block on wb_
  function void block_left(int key, real now);
    foreach (reports[i]) begin
      if (reports[i].open && reports[i].key == key) begin
        reports[i].open = 1'b0;
        reports[i].last = now + REPORT_CYCLES * ring_period;
      end
    end
  endfunction

  // the enable in force in clk changes to LEVEL for every report still in its window
  function void enable_now(level_t level, real now);
    enable = level;
    foreach (reports[i])
      if (reports[i].open || reports[i].last >= now)
        reports[i].enable = merge(reports[i].enable, level);
  endfunction

  // ZCFG write: the core may take the new enable at any time until busy clears
  function void enable_written(bit value, real now);
    if (enable != (value ? REUSE_ONE : REUSE_ZERO))
      enable_now(REUSE_EITHER, now);
  endfunction

  function void enable_settled(bit value, real now);
    enable_now(value ? REUSE_ONE : REUSE_ZERO, now);
  endfunction

  // ZSTAT write with bit 1 sampled at EDGE_TIME; a report at the same edge survives
  function void clear(real edge_time);
    report_t kept[$];
    foreach (reports[i])
      if (reports[i].open || reports[i].last >= edge_time)
        kept.push_back(reports[i]);
    reports = kept;
    cleared = edge_time;
    set_known = 1'b0;
    set_maybe = 1'b0;
  endfunction

  // Core reset: a mismatch that has not reached the node may be lost, and one already crossing can still
  // arrive for a few ring cycles. Blocks in flight never leave.
  function void core_reset(real now);
    foreach (reports[i]) begin
      if (reports[i].open || reports[i].last >= now) begin
        reports[i].sure = 1'b0;
        reports[i].open = 1'b0;
        reports[i].last = now + 3 * ring_period;
      end
    end
  endfunction

  // Ring reset asserted: the defaults, with the check off, may reach the core from now on
  function void ring_reset_start(real now);
    reset_start = now;
    if (enable != REUSE_ZERO)
      enable_now(REUSE_EITHER, now);
  endfunction

  // First packet that the node handles after a ring reset. The bit was cleared, a report that was crossing is
  // lost, and mismatches that the core holds arrive after the release.
  function void ring_reset_end(real edge_time);
    foreach (reports[i]) begin
      if (reports[i].open || reports[i].last >= reset_start) begin
        reports[i].sure = 1'b0;
        if (!reports[i].open && reports[i].last < edge_time + REPORT_CYCLES * ring_period)
          reports[i].last = edge_time + REPORT_CYCLES * ring_period;
      end
    end
    clear(edge_time);
  endfunction

  // value of the bit that a read packet sampled at EDGE_TIME returns
  function level_t predict(real edge_time);
    report_t kept[$];
    bit maybe;

    // fold in the reports whose last arrival is before the edge
    foreach (reports[i]) begin
      if (!reports[i].open && reports[i].last < edge_time) begin
        if (reports[i].enable != REUSE_ZERO) begin
          if (reports[i].sure && reports[i].enable == REUSE_ONE && reports[i].first >= cleared)
            set_known = 1'b1;
          else
            set_maybe = 1'b1;
        end
      end else begin
        kept.push_back(reports[i]);
      end
    end
    reports = kept;

    if (set_known)
      return REUSE_ONE;
    maybe = set_maybe;
    foreach (reports[i])
      if (reports[i].enable != REUSE_ZERO && reports[i].first < edge_time)
        maybe = 1'b1;
    return maybe ? REUSE_EITHER : REUSE_ZERO;
  endfunction

  // time after which every report has arrived, or -1 while a block with a report is still open
  function real quiet_after();
    real latest;
    latest = 0.0;
    foreach (reports[i]) begin
      if (reports[i].open)
        return -1.0;
      if (reports[i].last > latest)
        latest = reports[i].last;
    end
    return latest;
  endfunction

endclass

#include <stdint.h>
#include <string.h>

#define MAX_TAPS 16
#define ALIGN 13
#define LINE (ALIGN + MAX_TAPS)
#define DRAIN 256
#define NCO_ONE (1 << 16)
#define NCO_PERIOD (2 << 16)
#define CONTROL_LIMIT (1 << 15)
#define INTEGRATOR_LIMIT (1 << 21)
#define ACQUIRE_BITS 1024
#define LOCK_WINDOW 64
#define DOUBT_LEVEL 64
#define ABOVE_LEVEL 192
#define LOCK_LIMIT 2
#define UNLOCK_LIMIT 16
#define STEP_WINDOWS 4
#define TONE_LIMIT 1
#define CHECK_ZEROS 20
#define AGREE_LIMIT 1
#define CLASH_LIMIT 3
#define NEAR_ZEROS 4
#define SPARSE_ZEROS 44
#define LOSS_RUN 32
#define RESTORE_STROBES 512
#define ISSUE_LOG 8192

/* Every register is an int64_t, which none of the model's values outgrow.
   Right shifts of negative values must be arithmetic, as gcc and clang make
   them, to round like the model. */
typedef struct {
  /* settings */
  int64_t taps_count, kp_shift, ki_shift, lms_shift, agc_shift;
  int64_t lms_enable, agc_enable, leak_shift, leak_period, leak_pair;

  /* window */
  int64_t window_open, front_enable, drain_count;

  /* gain */
  int64_t adc_reg, gain_product, sample, gain_step, gain_acc;

  /* equalizer */
  int64_t line[LINE], pair_sum, products[MAX_TAPS], partial[4], eq_sum, eq_sample;

  /* LMS */
  int64_t lms_step, lms_active, lms_sign[MAX_TAPS], tap_acc[MAX_TAPS], leak_count;

  /* interpolator */
  int64_t history[3], s1, s2, s3, x0, c0, c1, c2, c3;
  int64_t e1[5], e2[3], e3[2], valid[3], interp_y, interp_valid;

  /* timing loop */
  int64_t bit_y, bit_decision, bit_residual, ted_error, ted_valid;
  int64_t prop, integ_step, filter_valid, integ, control, control_valid;
  int64_t tau, issue, mu, strobe, strobe_delayed, started, acquire_count, restart;
  int64_t lock_strobes, doubt_count, last_zero, repeat_count, locked, window_good, bad_windows, phase_step;
  int64_t zero_count, alternation_seen, phase_confirmed, check_pending, step_settling;
  int64_t sign_older, sign_newer, clash_count, last_clashes;

  /* detector loss count, and strobes of loss in an open window */
  int64_t zero_run, lost_count;

  /* statistics since the last clear */
  int64_t cycle, strobes, adapted, residual_square, residual_peak;
  int64_t issue_count, issue_cycle[ISSUE_LOG], issue_mu[ISSUE_LOG];
} front_state;

static int64_t clamp(int64_t value, int64_t low, int64_t high)
{
  return value < low ? low : value > high ? high : value;
}

static int64_t saturate(int64_t value, int bits)
{
  return clamp(value, -((int64_t)1 << (bits - 1)), ((int64_t)1 << (bits - 1)) - 1);
}

static int64_t slice_level(int64_t y)
{
  return y >= 128 ? 1 : y <= -128 ? -1 : 0;
}

/* DOUBTFUL SAMPLE */
static int64_t doubtful(int64_t decision, int64_t residual)
{
  if (decision)
    return residual * decision <= -DOUBT_LEVEL || residual * decision >= ABOVE_LEVEL;
  return (residual < 0 ? -residual : residual) >= DOUBT_LEVEL;
}

size_t front_state_size(void)
{
  return sizeof(front_state);
}

static int64_t main_tap(const front_state *s)
{
  return s->taps_count / 2;
}

static int64_t group_count(const front_state *s)
{
  return (s->taps_count - 1 + 3) / 4;
}

void front_taps(const front_state *s, int64_t *values)
{
  int64_t middle = main_tap(s);
  for (int64_t k = 0; k < s->taps_count; k++)
    values[k] = s->tap_acc[k] >> 8;
  values[middle] = 1024;
  values[middle + 1] = values[middle - 1];
}

void front_reset(front_state *s, int64_t taps, int64_t kp_shift, int64_t ki_shift,
                 int64_t lms_shift, int64_t agc_shift, int64_t lms_enable, int64_t agc_enable,
                 int64_t leak_shift, int64_t leak_period, int64_t leak_pair)
{
  memset(s, 0, sizeof(*s));
  s->taps_count = taps;
  s->kp_shift = kp_shift;
  s->ki_shift = ki_shift;
  s->lms_shift = lms_shift;
  s->agc_shift = agc_shift;
  s->lms_enable = lms_enable;
  s->agc_enable = agc_enable;
  s->leak_shift = leak_shift;
  s->leak_period = leak_period;
  s->leak_pair = leak_pair;
  s->gain_acc = 1024 << 8;
  s->acquire_count = ACQUIRE_BITS;
}

/* ADAPTIVE TAPS */
static int adaptive(const front_state *s, int64_t k)
{
  int64_t middle = main_tap(s);
  return k != middle && k != middle - 1 && k != middle + 1;
}

/* LEAK */
static int64_t leak(const front_state *s, int64_t k)
{
  return -(s->tap_acc[k] >> s->leak_shift);
}

static void step_bit(front_state *s, int64_t adapt_ok, int64_t window_open, int64_t signal_lost,
                     int64_t restart)
{
  int64_t residual = s->bit_residual;
  int64_t decision = s->bit_decision;
  int64_t middle = main_tap(s);
  int64_t first = middle - 1, second = middle + 1;

  /* restore after a lasting loss of signal, and at a window's first strobe */
  int64_t restore = 0;
  if (!signal_lost) {
    s->lost_count = 0;
  } else if (window_open) {
    restore = s->lost_count == RESTORE_STROBES - 1;
    s->lost_count = restore ? 0 : s->lost_count + 1;
  }
  restore = restore || restart;

  /* gain control */
  int64_t level_error = residual * decision;
  s->gain_acc = clamp(s->gain_acc - s->gain_step, 0, ((int64_t)1 << 20) - 1);
  s->gain_step = (adapt_ok && s->agc_enable) ? (level_error * 256) >> s->agc_shift : 0;

  /* LMS, applied one strobe after the snapshot */
  int64_t step = s->lms_step;
  int64_t leaking = 0;
  if (s->leak_shift && s->lms_active) {
    leaking = s->leak_count == 0;
    s->leak_count = s->leak_count + 1 == s->leak_period ? 0 : s->leak_count + 1;
  }
  for (int64_t k = 0; k < s->taps_count; k++) {
    if (!adaptive(s, k))
      continue;
    int64_t delta = leaking ? leak(s, k) : s->lms_sign[k] ? step : -step;
    s->tap_acc[k] = saturate(s->tap_acc[k] + delta, 20);
  }
  int64_t count = (s->lms_sign[first] ? 1 : -1) + (s->lms_sign[second] ? 1 : -1);
  int64_t pair_delta = leaking && s->leak_pair ? leak(s, first) : count * step;
  s->tap_acc[first] = saturate(s->tap_acc[first] + pair_delta, 20);
  s->lms_active = adapt_ok && s->lms_enable;
  s->lms_step = s->lms_active ? (residual * 256) >> s->lms_shift : 0;
  for (int64_t k = 0; k < s->taps_count; k++)
    s->lms_sign[k] = s->line[ALIGN + k] < 0;

  if (restore) {
    s->gain_acc = 1024 << 8;
    for (int64_t k = 0; k < s->taps_count; k++)
      s->tap_acc[k] = 0;
    s->leak_count = 0;
  }
}

static void step_front(front_state *s, int64_t adc, int64_t gain_now, const int64_t *taps_now,
                       int64_t adapt_ok, int64_t acquiring, int64_t phase_step, int64_t restart)
{
  int64_t taps = s->taps_count;
  int64_t *line = s->line;

  /* timing loop: NCO */
  int64_t tau = s->tau - NCO_ONE;
  if (s->issue)
    tau += NCO_PERIOD;
  if (s->control_valid)
    tau += s->control;
  if (phase_step)
    tau += NCO_ONE;
  int64_t issue_next = tau < NCO_ONE;
  int64_t mu_next = tau < 0 ? 0 : (tau >> 8) & 0xFF;

  /* timing loop: PI filter, second stage */
  int64_t integ_next = s->integ, control_next = s->control;
  if (s->filter_valid) {
    integ_next = clamp(s->integ + s->integ_step, -INTEGRATOR_LIMIT, INTEGRATOR_LIMIT);
    control_next = clamp(s->prop + (s->integ >> 8), -CONTROL_LIMIT, CONTROL_LIMIT - 1);
  }
  if (restart)
    integ_next = 0;
  int64_t control_valid_next = s->filter_valid;

  /* timing loop: PI filter, first stage */
  int64_t prop_next = s->prop, integ_step_next = s->integ_step;
  if (s->ted_valid) {
    prop_next = (s->ted_error * 1024) >> s->kp_shift;
    integ_step_next = (s->ted_error * 16384) >> s->ki_shift;
  }
  int64_t filter_valid_next = s->ted_valid;

  /* timing loop: slicer and timing error */
  int64_t ted_next = s->ted_error, bit_y_next = s->bit_y;
  int64_t decision_next = s->bit_decision, residual_next = s->bit_residual;
  if (s->interp_valid) {
    int64_t y = s->interp_y;
    int64_t decision = slice_level(y);
    int64_t current, previous;
    if (acquiring) {
      current = y < 0 ? -1 : 1;
      previous = s->bit_y < 0 ? -1 : 1;
    } else {
      current = decision;
      previous = s->bit_decision;
    }
    int64_t error = y * previous - s->bit_y * current;
    ted_next = adapt_ok ? error : 0;
    bit_y_next = y;
    decision_next = decision;
    residual_next = y - 256 * decision;
  }
  int64_t ted_valid_next = s->interp_valid;

  /* interpolator: evaluation at mu */
  int64_t mu = s->mu;
  int64_t e1_next[5] = {s->c0, s->c2, s->c1 * mu, s->c3 * mu, (mu * mu) >> 4};
  int64_t a_term = s->e1[0] * 1024 + s->e1[2];
  int64_t b_term = (s->e1[1] * 256 + s->e1[3]) >> 8;
  int64_t e2_next[3] = {a_term, b_term, s->e1[4]};
  int64_t e3_next[2] = {s->e2[0], s->e2[1] * s->e2[2]};
  int64_t y_next = saturate((s->e3[0] * 16 + s->e3[1] + (1 << 13)) >> 14, 10);
  int64_t valid_next[3] = {s->issue, s->valid[0], s->valid[1]};
  int64_t interp_valid_next = s->valid[2];

  /* interpolator: Farrow coefficients */
  int64_t c0_next = s->x0;
  int64_t c1_next = (s->s1 * 683) >> 10;
  int64_t c2_next = s->s2 * 2;
  int64_t c3_next = (s->s3 * 683) >> 10;
  int64_t x2 = s->eq_sample, x1 = s->history[0], x0 = s->history[1], xm1 = s->history[2];
  int64_t s1_next = -2 * xm1 - 3 * x0 + 6 * x1 - x2;
  int64_t s2_next = xm1 - 2 * x0 + x1;
  int64_t s3_next = -xm1 + 3 * x0 - 3 * x1 + x2;

  /* equalizer */
  int64_t middle = main_tap(s);
  int64_t first = middle - 1, second = middle + 1;
  int64_t products_next[MAX_TAPS] = {0};
  int64_t terms[MAX_TAPS];
  int64_t term_count = 0;
  for (int64_t k = 0; k < taps; k++)
    if (adaptive(s, k))
      products_next[k] = line[k] * taps_now[k];
  products_next[first] = s->pair_sum * taps_now[first];
  int64_t pair_sum_next = line[first - 1] + line[second - 1];
  for (int64_t k = 0; k < taps; k++)
    if (adaptive(s, k))
      terms[term_count++] = s->products[k];
  terms[term_count++] = s->products[first];
  terms[term_count++] = line[middle + 1] * 1024;
  int64_t partial_next[4] = {0};
  for (int64_t g = 0; g < group_count(s); g++)
    for (int64_t i = 4 * g; i < 4 * g + 4 && i < term_count; i++)
      partial_next[g] += terms[i];
  int64_t eq_sum_next = 0;
  for (int64_t g = 0; g < group_count(s); g++)
    eq_sum_next += s->partial[g];
  int64_t eq_next = saturate(s->eq_sum >> 10, 10);

  /* gain datapath */
  int64_t product_next = s->adc_reg * gain_now;
  int64_t sample_next = saturate(s->gain_product >> 8, 10);

  /* commit */
  s->tau = tau;
  s->issue = issue_next;
  s->mu = mu_next;
  s->integ = integ_next;
  s->control = control_next;
  s->control_valid = control_valid_next;
  s->prop = prop_next;
  s->integ_step = integ_step_next;
  s->filter_valid = filter_valid_next;
  s->ted_error = ted_next;
  s->ted_valid = ted_valid_next;
  s->bit_y = bit_y_next;
  s->bit_decision = decision_next;
  s->bit_residual = residual_next;
  memcpy(s->e1, e1_next, sizeof e1_next);
  memcpy(s->e2, e2_next, sizeof e2_next);
  memcpy(s->e3, e3_next, sizeof e3_next);
  s->interp_y = y_next;
  memcpy(s->valid, valid_next, sizeof valid_next);
  s->interp_valid = interp_valid_next;
  s->c0 = c0_next;
  s->c1 = c1_next;
  s->c2 = c2_next;
  s->c3 = c3_next;
  s->s1 = s1_next;
  s->s2 = s2_next;
  s->s3 = s3_next;
  s->x0 = x0;
  s->history[2] = x0;
  s->history[1] = x1;
  s->history[0] = x2;
  memcpy(s->products, products_next, sizeof products_next);
  s->pair_sum = pair_sum_next;
  memcpy(s->partial, partial_next, sizeof partial_next);
  s->eq_sum = eq_sum_next;
  s->eq_sample = eq_next;
  memmove(line + 1, line, (ALIGN + taps - 1) * sizeof(int64_t));
  line[0] = s->sample;
  s->adc_reg = adc;
  s->gain_product = product_next;
  s->sample = sample_next;
}

/* One clk_smp edge. Returns track_end after the edge. */
static int64_t step(front_state *s, int64_t adc, int64_t gap)
{
  if (adc >= 128)
    adc -= 256;
  gap = gap ? 1 : 0;

  /* detector loss count, on strobe edges */
  int64_t signal_lost = s->zero_run == LOSS_RUN;
  if (s->strobe)
    s->zero_run = s->bit_decision == 0 ? (s->zero_run + 1 < LOSS_RUN ? s->zero_run + 1 : LOSS_RUN) : 0;

  int64_t front = s->front_enable;
  int64_t bit = s->strobe;
  int64_t window_now = s->window_open;
  int64_t adapt_ok = s->window_open && !signal_lost;
  int64_t taps_now[MAX_TAPS];
  front_taps(s, taps_now);
  int64_t gain_now = s->gain_acc >> 8;

  /* read window */
  int64_t track_end = s->front_enable && !s->window_open && s->drain_count == DRAIN - 1;
  int64_t front_next = ((!gap) || s->window_open || s->front_enable) && !track_end;
  int64_t drain_next = s->window_open ? 0 : s->front_enable ? (s->drain_count + 1) & 0xFF : s->drain_count;

  /* strobe and its delayed copy, ungated */
  int64_t strobe_next = s->interp_valid & front & front_next;
  int64_t acquiring = s->acquire_count < ACQUIRE_BITS;
  int64_t stopped = !front && s->started;
  int64_t phase_step = s->phase_step;
  int64_t restart = s->restart;
  if (stopped)
    s->acquire_count = 0;
  else if (acquiring)
    s->acquire_count += strobe_next;
  if (stopped)
    s->restart = 1;
  else if (bit)
    s->restart = 0;
  s->started = 1;

  /* lock detector and phase check, ungated */
  s->phase_step = 0;

  /* No deframer here: the sync mark is taken as 0, and only a front-end stop
     confirms the phase. */
  int64_t confirmed = s->phase_confirmed;
  int64_t settling = s->step_settling;
  if (phase_step)
    s->step_settling = 1;
  if (stopped) {
    s->lock_strobes = 0;
    s->doubt_count = 0;
    s->last_zero = 0;
    s->repeat_count = 0;
    s->locked = 0;
    s->window_good = 0;
    s->bad_windows = 0;
    s->zero_count = 0;
    s->alternation_seen = 0;
    s->phase_confirmed = 1;
    s->check_pending = 0;
    s->step_settling = 0;
    s->sign_older = 0;
    s->sign_newer = 0;
    s->clash_count = 0;
    s->last_clashes = 0;
  } else if (bit) {
    int64_t doubts = s->doubt_count + doubtful(s->bit_decision, s->bit_residual);
    int64_t zero = s->bit_decision == 0;
    int64_t repeats = s->repeat_count + (zero == s->last_zero);
    int64_t zeros = s->zero_count + zero;
    int64_t clashes = s->clash_count + (s->bit_decision != 0 && s->bit_decision == s->sign_older);
    int64_t older = s->sign_older;
    s->last_zero = zero;
    s->sign_older = s->sign_newer;
    s->sign_newer = s->bit_decision != 0 ? s->bit_decision : older;
    if (s->lock_strobes == LOCK_WINDOW - 1) {
      int64_t tone = repeats <= TONE_LIMIT;
      int64_t sparse = zeros > SPARSE_ZEROS;
      int64_t agrees = clashes <= AGREE_LIMIT && (!sparse || doubts <= LOCK_LIMIT);
      int64_t clashing = clashes > CLASH_LIMIT;
      int64_t bad = (clashing && (s->last_clashes || doubts > UNLOCK_LIMIT)) || (sparse && doubts > UNLOCK_LIMIT);
      int64_t good = agrees && doubts <= LOCK_LIMIT && !tone;
      int64_t nonzero = zeros <= NEAR_ZEROS && doubts <= UNLOCK_LIMIT;
      int64_t data = zeros > CHECK_ZEROS && agrees;
      int64_t clean = zeros <= NEAR_ZEROS && doubts <= LOCK_LIMIT;
      int64_t stretch = clashing || (zeros > TONE_LIMIT && zeros <= CHECK_ZEROS && doubts > LOCK_LIMIT);
      int64_t was_locked = s->locked;
      int64_t failed = stretch && !settling && (was_locked || s->alternation_seen || s->check_pending);
      int64_t check_step = !confirmed && s->check_pending && clean;
      int64_t pending = failed || (s->check_pending && !clean && !data);
      s->check_pending = pending && !confirmed;
      s->alternation_seen = settling ? s->alternation_seen
                                     : nonzero || (s->alternation_seen && !data);
      s->last_clashes = clashing;
      s->step_settling = 0;
      s->locked = s->locked ? !bad : good && s->window_good;
      s->window_good = good;
      if (check_step) {
        s->locked = 1;
        s->bad_windows = 0;
        s->phase_step = 1;
      } else if (tone && !was_locked && !acquiring) {
        s->bad_windows = 0;
        s->phase_step = 1;
        s->alternation_seen = 1;
      } else if (s->locked || acquiring || agrees) {
        s->bad_windows = 0;
      } else if (s->bad_windows == STEP_WINDOWS - 1) {
        s->bad_windows = 0;
        s->phase_step = 1;
        s->alternation_seen = 0;
      } else {
        s->bad_windows++;
      }
      s->doubt_count = 0;
      s->repeat_count = 0;
      s->zero_count = 0;
      s->clash_count = 0;
    } else {
      s->doubt_count = doubts;
      s->repeat_count = repeats;
      s->zero_count = zeros;
      s->clash_count = clashes;
    }
    s->lock_strobes = (s->lock_strobes + 1) % LOCK_WINDOW;
  }
  s->strobe_delayed = s->strobe;
  s->strobe = strobe_next;
  s->window_open = 1 - gap;
  s->front_enable = front_next;
  s->drain_count = drain_next;

  if (bit) {
    step_bit(s, adapt_ok, window_now, signal_lost, restart);
    s->strobes++;
    if (adapt_ok) {
      int64_t r = s->bit_residual;
      s->adapted++;
      s->residual_square += r * r;
      if ((r < 0 ? -r : r) > s->residual_peak)
        s->residual_peak = r < 0 ? -r : r;
    }
  }
  if (front) {
    if (s->issue) {
      int64_t slot = s->issue_count % ISSUE_LOG;
      s->issue_cycle[slot] = s->cycle;
      s->issue_mu[slot] = s->mu;
      s->issue_count++;
    }
    step_front(s, adc, gain_now, taps_now, adapt_ok, acquiring, phase_step, restart);
  }
  s->cycle++;
  return s->front_enable && !s->window_open && s->drain_count == DRAIN - 1;
}

/* TRACE FIELDS, in this order per cycle */
#define TRACE_WIDTH 34

static void trace_row(const front_state *s, int64_t track_end, int64_t *row)
{
  int64_t taps[MAX_TAPS] = {0};
  front_taps(s, taps);
  row[0] = s->strobe;
  row[1] = s->strobe_delayed;
  row[2] = s->bit_y;
  row[3] = s->bit_decision;
  row[4] = s->bit_residual;
  row[5] = s->window_open;
  row[6] = s->front_enable;
  row[7] = track_end;
  row[8] = s->mu;
  row[9] = s->issue;
  row[10] = s->interp_y;
  row[11] = s->interp_valid;
  row[12] = s->eq_sample;
  row[13] = s->sample;
  row[14] = s->gain_acc >> 8;
  row[15] = s->integ;
  row[16] = s->tau;
  row[17] = s->zero_run;
  for (int k = 0; k < MAX_TAPS; k++)
    row[18 + k] = taps[k];
}

int64_t front_trace_width(void)
{
  return TRACE_WIDTH;
}

/* Run from adc[start] on and stop after the first track end or at count.
   Returns the index of the next sample. trace, if given, gets one row per
   cycle from row 0. */
int64_t front_run(front_state *s, const int64_t *adc, const int64_t *gap, int64_t start, int64_t count,
                  int64_t *trace)
{
  for (int64_t i = start; i < count; i++) {
    int64_t track_end = step(s, adc[i], gap[i]);
    if (trace)
      trace_row(s, track_end, trace + (i - start) * TRACE_WIDTH);
    if (track_end)
      return i + 1;
  }
  return count;
}

void front_clear_statistics(front_state *s)
{
  s->strobes = 0;
  s->adapted = 0;
  s->residual_square = 0;
  s->residual_peak = 0;
  s->issue_count = 0;
}

/* SNAPSHOT, in this order */
#define SNAPSHOT_WIDTH (12 + MAX_TAPS)

int64_t front_snapshot_width(void)
{
  return SNAPSHOT_WIDTH;
}

void front_snapshot(const front_state *s, int64_t *out)
{
  out[0] = s->cycle;
  out[1] = s->gain_acc >> 8;
  out[2] = s->integ;
  out[3] = s->control;
  out[4] = s->tau;
  out[5] = s->mu;
  out[6] = s->strobes;
  out[7] = s->adapted;
  out[8] = s->residual_square;
  out[9] = s->residual_peak;
  out[10] = s->issue_count;
  out[11] = s->taps_count;
  front_taps(s, out + 12);
}

/* The last count issues before the snapshot, oldest first: the cycle of
   each edge that took issue = 1, and the mu it took with it. */
int64_t front_issues(const front_state *s, int64_t *cycles, int64_t *mus, int64_t count)
{
  int64_t total = s->issue_count < ISSUE_LOG ? s->issue_count : ISSUE_LOG;
  if (count > total)
    count = total;
  for (int64_t i = 0; i < count; i++) {
    int64_t slot = (s->issue_count - count + i) % ISSUE_LOG;
    cycles[i] = s->issue_cycle[slot];
    mus[i] = s->issue_mu[slot];
  }
  return count;
}

DRAIN = 256

# Reset values of the LOOP_GAIN and ADAPT_STEP registers
KP_SHIFT = 6
KI_SHIFT = 10
LMS_SHIFT = 8
AGC_SHIFT = 7

# Strobes of lasting signal loss in an open window before gain and taps restart
RESTORE_STROBES = 512

# NCO constants, phase in units of 2^-16 samples
NCO_ONE = 1 << 16
NCO_PERIOD = 2 << 16
CONTROL_LIMIT = 1 << 15
INTEGRATOR_LIMIT = 1 << 21

# Timing-error decisions are binary for this many bits after a head gap
ACQUIRE_BITS = 1024

# Lock detector: strobes per window, distance of a doubtful sample below its
# level or towards zero, and above its level, doubtful strobes of a window that
# sets the lock and of a clashing window that clears it at once, windows in a row before a half-bit phase step, strobes of a window
# at which zero and nonzero decisions may fail to alternate in a false lock on
# the tone, the most zero decisions of a stretch that the phase check after a
# reset judges, the most sign clashes of an agreeing window, the most of a
# window that does not clash, and the most zero decisions of a window that shows
# alternating data
LOCK_WINDOW = 64
DOUBT_LEVEL = 64
ABOVE_LEVEL = 192
LOCK_LIMIT = 2
UNLOCK_LIMIT = 16
STEP_WINDOWS = 4
TONE_LIMIT = 1
CHECK_ZEROS = 20
AGREE_LIMIT = 1
CLASH_LIMIT = 3
NEAR_ZEROS = 4
SPARSE_ZEROS = 44

# Extra delay-line positions that line delay_line up with bit_y
LMS_ALIGN = 13


def saturate(value, bits):
    """Clamp value to the range of a signed number of the given width."""
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    if value > high:
        return high
    if value < low:
        return low
    return value


def doubtful(decision, residual):
    """Lock detector: a sample within DOUBT_LEVEL of a slicer threshold, or
    ABOVE_LEVEL or more beyond its level."""
    if decision:
        return 1 if residual * decision <= -DOUBT_LEVEL or residual * decision >= ABOVE_LEVEL else 0
    return 1 if abs(residual) >= DOUBT_LEVEL else 0


def slice_level(y):
    """PR4 slicer: +1 for y >= 128, -1 for y <= -128, else 0."""
    if y >= 128:
        return 1
    if y <= -128:
        return -1
    return 0


class FrontEnd:
    """Gain, equalizer, LMS, interpolator, timing loop and read window.

    One call of step() is one rising edge of clk_smp. It takes the ADC
    inputs of the cycle before the edge and returns the register state after
    it, which is what the RTL shows in the following cycle. A register on
    clk_front is loaded at an edge only if front_enable was high in the cycle
    before it, and a register on clk_bit only if strobe was high.

    Example::

        front = FrontEnd(taps=12)
        for adc, gap in samples:
            out = front.step(adc, gap)
            if out["strobe"]:
                use(out["bit_y"], out["bit_decision"], out["bit_residual"])

    Parameters
    ----------
    taps : int
        Equalizer length TAPS (8 to 16). The main tap is taps // 2.
    kp_shift, ki_shift : int
        LOOP_GAIN fields (proportional and integral shifts, 0 to 15).
    lms_shift, agc_shift : int
        ADAPT_STEP fields (LMS and gain step shifts, 0 to 15).
    lms_enable, agc_enable : bool
        SMP_CONTROL bits 0 and 1.
    leak_shift, leak_period, leak_pair : int, int, bool
        Tap leak. With leak_shift above 0, every leak_period-th strobe that
        applies an adapting LMS step moves each adapted tap by
        -(acc >> leak_shift) in place of its step. The pair takes the leak
        too unless leak_pair is False. The RTL has shift 8, period 32 and
        the pair; leak_shift 0 turns it off.
    restore_strobes : int
        Loss of signal at this many strobes in a row with the read window
        open puts G, the taps and the leak count back to their reset values
        at the last of them. The RTL has 512; 0 turns it off. The first strobe
        of every window after a head gap restores them too, whatever this is.

    The register fields are plain attributes and can be changed between
    steps, as a ring write would change them.
    """

    def __init__(self, taps=12, kp_shift=KP_SHIFT, ki_shift=KI_SHIFT,
                 lms_shift=LMS_SHIFT, agc_shift=AGC_SHIFT,
                 lms_enable=True, agc_enable=True,
                 leak_shift=8, leak_period=32, leak_pair=True,
                 restore_strobes=RESTORE_STROBES):
        if not 8 <= taps <= 16:
            raise ValueError("taps must be 8 to 16")
        self.taps_count = taps
        self.main = taps // 2
        self.pair = (self.main - 1, self.main + 1)
        self.adaptive = [k for k in range(taps)
                         if k != self.main and k not in self.pair]
        self.kp_shift = kp_shift
        self.ki_shift = ki_shift
        self.lms_shift = lms_shift
        self.agc_shift = agc_shift
        self.lms_enable = lms_enable
        self.agc_enable = agc_enable
        self.leak_shift = leak_shift
        self.leak_period = leak_period
        self.leak_pair = leak_pair
        self.restore_strobes = restore_strobes
        self.cycle = 0
        self.reset()

    def reset(self):
        """Put every register to its reset value."""
        taps = self.taps_count

        # window, ungated
        self.window_open = 0
        self.front_enable = 0
        self.drain_count = 0

        # gain
        self.adc_reg = 0
        self.gain_product = 0
        self.sample = 0
        self.gain_step = 0
        self.gain_acc = 1024 << 8
        self.lost_count = 0

        # equalizer
        self.line = [0] * (LMS_ALIGN + taps)
        self.pair_sum = 0
        self.products = [0] * taps
        self.partial = [0] * self.group_count()
        self.eq_sum = 0
        self.eq_sample = 0

        # LMS
        self.lms_step = 0
        self.lms_sign = [0] * taps
        self.tap_acc = [0] * taps
        self.lms_active = 0
        self.leak_count = 0

        # interpolator
        self.history = [0, 0, 0]
        self.s1 = 0
        self.s2 = 0
        self.s3 = 0
        self.x0 = 0
        self.c0 = 0
        self.c1 = 0
        self.c2 = 0
        self.c3 = 0
        self.e1 = (0, 0, 0, 0, 0)
        self.e2 = (0, 0, 0)
        self.e3 = (0, 0)
        self.valid = [0, 0, 0]
        self.interp_y = 0
        self.interp_valid = 0

        # timing loop
        self.bit_y = 0
        self.bit_decision = 0
        self.bit_residual = 0
        self.ted_error = 0
        self.ted_valid = 0
        self.prop = 0
        self.integ_step = 0
        self.filter_valid = 0
        self.integ = 0
        self.control = 0
        self.control_valid = 0
        self.tau = 0
        self.issue = 0
        self.mu = 0
        self.strobe = 0
        self.strobe_delayed = 0
        self.started = 0
        self.acquire_count = ACQUIRE_BITS
        self.restart = 0
        self.lock_strobes = 0
        self.doubt_count = 0
        self.last_zero = 0
        self.repeat_count = 0
        self.locked = 0
        self.window_good = 0
        self.bad_windows = 0
        self.phase_step = 0
        self.zero_count = 0
        self.alternation_seen = 0
        self.phase_confirmed = 0
        self.check_pending = 0
        self.step_settling = 0
        self.sign_older = 0
        self.sign_newer = 0
        self.clash_count = 0
        self.last_clashes = 0

    def group_count(self):
        return (self.taps_count - 1 + 3) // 4

    def gain(self):
        """Current gain G (unsigned 12 bits, 1.0 = 1024)."""
        return self.gain_acc >> 8

    def taps(self):
        """Current equalizer taps (signed 12 bits, 1.0 = 1024), index 0 newest."""
        values = [acc >> 8 for acc in self.tap_acc]
        values[self.main] = 1024
        values[self.pair[1]] = values[self.pair[0]]
        return values

    def delay_line(self):
        """delay_line output, element k is the sample tap k saw for bit_y."""
        return self.line[LMS_ALIGN:LMS_ALIGN + self.taps_count]

    def step(self, adc, gap, signal_lost=False, sync_mark=False):
        """Advance one clk_smp edge.

        adc is the 8-bit sample (signed, or 0 to 255 as raw bits) and gap the
        head-gap flag of the cycle before the edge. signal_lost is the
        detector's flag in that cycle (it freezes adaptation through adapt_ok
        and counts towards the restore), and sync_mark the deframer's sync
        mark in that cycle (it confirms the phase after a reset). Returns a
        dict of the state after the edge, see outputs().
        """
        if adc >= 128:
            adc -= 256
        gap = 1 if gap else 0
        front = self.front_enable
        bit = self.strobe
        window_now = self.window_open
        adapt_ok = window_now and not signal_lost
        taps_now = self.taps()
        gain_now = self.gain()

        # read window
        track_end = (self.front_enable and not self.window_open
                     and self.drain_count == DRAIN - 1)
        front_next = ((not gap) or self.window_open or self.front_enable) and not track_end
        front_next = 1 if front_next else 0
        if self.window_open:
            drain_next = 0
        elif self.front_enable:
            drain_next = (self.drain_count + 1) & 0xFF
        else:
            drain_next = self.drain_count

        # strobe and its delayed copy, ungated
        strobe_next = self.interp_valid & front & front_next
        acquiring = self.acquire_count < ACQUIRE_BITS
        stopped = not front and self.started
        phase_step = self.phase_step
        restart = self.restart
        if stopped:
            self.acquire_count = 0
        elif acquiring:
            self.acquire_count += strobe_next
        if stopped:
            self.restart = 1
        elif bit:
            self.restart = 0
        self.started = 1

        # lock detector and phase check, ungated
        self.phase_step = 0
        confirmed = self.phase_confirmed
        settling = self.step_settling
        if sync_mark:
            self.phase_confirmed = 1
        if phase_step:
            self.step_settling = 1
        if stopped:
            self.lock_strobes = 0
            self.doubt_count = 0
            self.last_zero = 0
            self.repeat_count = 0
            self.locked = 0
            self.window_good = 0
            self.bad_windows = 0
            self.zero_count = 0
            self.alternation_seen = 0
            self.phase_confirmed = 1
            self.check_pending = 0
            self.step_settling = 0
            self.sign_older = 0
            self.sign_newer = 0
            self.clash_count = 0
            self.last_clashes = 0
        elif bit:
            doubts = self.doubt_count + doubtful(self.bit_decision, self.bit_residual)
            zero = 1 if self.bit_decision == 0 else 0
            repeats = self.repeat_count + (zero == self.last_zero)
            zeros = self.zero_count + zero
            clash = 1 if self.bit_decision != 0 and self.bit_decision == self.sign_older else 0
            clashes = self.clash_count + clash
            self.last_zero = zero
            self.sign_older, self.sign_newer = (self.sign_newer,
                                                self.bit_decision if self.bit_decision else self.sign_older)
            if self.lock_strobes == LOCK_WINDOW - 1:
                tone = repeats <= TONE_LIMIT
                sparse = zeros > SPARSE_ZEROS
                agrees = clashes <= AGREE_LIMIT and (not sparse or doubts <= LOCK_LIMIT)
                clashing = clashes > CLASH_LIMIT
                bad = (clashing and (self.last_clashes or doubts > UNLOCK_LIMIT)) or (sparse and doubts > UNLOCK_LIMIT)
                good = agrees and doubts <= LOCK_LIMIT and not tone
                nonzero = zeros <= NEAR_ZEROS and doubts <= UNLOCK_LIMIT
                data = zeros > CHECK_ZEROS and agrees
                clean = zeros <= NEAR_ZEROS and doubts <= LOCK_LIMIT
                stretch = clashing or (TONE_LIMIT < zeros <= CHECK_ZEROS and doubts > LOCK_LIMIT)
                was_locked = self.locked
                failed = (stretch and not settling
                          and (was_locked or self.alternation_seen or self.check_pending))
                check_step = not confirmed and self.check_pending and clean and not sync_mark
                pending = failed or (self.check_pending and not clean and not data)
                self.check_pending = 1 if pending and not confirmed else 0
                if settling:
                    alternation = self.alternation_seen
                else:
                    alternation = nonzero or (self.alternation_seen and not data)
                self.alternation_seen = 1 if alternation else 0
                self.last_clashes = 1 if clashing else 0
                self.step_settling = 0
                if self.locked:
                    self.locked = 0 if bad else 1
                else:
                    self.locked = 1 if good and self.window_good else 0
                self.window_good = 1 if good else 0
                if check_step:
                    self.locked = 1
                    self.bad_windows = 0
                    self.phase_step = 1
                elif tone and not was_locked and not acquiring:
                    self.bad_windows = 0
                    self.phase_step = 1
                    self.alternation_seen = 1
                elif self.locked or acquiring or agrees:
                    self.bad_windows = 0
                elif self.bad_windows == STEP_WINDOWS - 1:
                    self.bad_windows = 0
                    self.phase_step = 1
                    self.alternation_seen = 0
                else:
                    self.bad_windows += 1
                self.doubt_count = 0
                self.repeat_count = 0
                self.zero_count = 0
                self.clash_count = 0
            else:
                self.doubt_count = doubts
                self.repeat_count = repeats
                self.zero_count = zeros
                self.clash_count = clashes
            self.lock_strobes = (self.lock_strobes + 1) % LOCK_WINDOW
        self.strobe_delayed = self.strobe
        self.strobe = strobe_next
        self.window_open = 1 - gap
        self.front_enable = front_next
        self.drain_count = drain_next

        # bit-rate registers: gain and LMS updates
        if bit:
            self.step_bit(adapt_ok, taps_now, window_now, signal_lost, restart)

        # front-end registers
        if front:
            self.step_front(adc, gain_now, taps_now, adapt_ok, acquiring, phase_step, restart)

        self.cycle += 1
        return self.outputs()

    def step_bit(self, adapt_ok, taps_now, window_open, signal_lost, restart):
        residual = self.bit_residual
        decision = self.bit_decision

        # restore after a lasting loss of signal, and at the first strobe of a
        # window after a head gap
        restore = False
        if not signal_lost:
            self.lost_count = 0
        elif window_open and self.restore_strobes:
            restore = self.lost_count == self.restore_strobes - 1
            self.lost_count = 0 if restore else self.lost_count + 1
        restore = restore or bool(restart)

        # gain control
        level_error = residual * decision
        self.gain_acc = min(max(self.gain_acc - self.gain_step, 0),
                            (1 << 20) - 1)
        if adapt_ok and self.agc_enable:
            self.gain_step = (level_error << 8) >> self.agc_shift
        else:
            self.gain_step = 0

        # LMS, applied one strobe after the snapshot
        step = self.lms_step
        sign = self.lms_sign
        leaking = False
        if self.leak_shift and self.lms_active:
            leaking = self.leak_count == 0
            self.leak_count = (self.leak_count + 1) % self.leak_period
        for k in self.adaptive:
            if leaking:
                delta = -(self.tap_acc[k] >> self.leak_shift)
            else:
                delta = step if sign[k] else -step
            self.tap_acc[k] = saturate(self.tap_acc[k] + delta, 20)
        first, second = self.pair
        if leaking and self.leak_pair:
            delta = -(self.tap_acc[first] >> self.leak_shift)
        else:
            count = (1 if sign[first] else -1) + (1 if sign[second] else -1)
            delta = count * step
        self.tap_acc[first] = saturate(self.tap_acc[first] + delta, 20)
        self.lms_active = 1 if adapt_ok and self.lms_enable else 0
        if self.lms_active:
            self.lms_step = (residual << 8) >> self.lms_shift
        else:
            self.lms_step = 0
        self.lms_sign = [1 if x < 0 else 0 for x in self.delay_line()]

        # A restore overrides the steps applied at this strobe.
        if restore:
            self.gain_acc = 1024 << 8
            self.tap_acc = [0] * self.taps_count
            self.leak_count = 0

    def step_front(self, adc, gain_now, taps_now, adapt_ok, acquiring, phase_step, restart=0):
        taps = self.taps_count
        line = self.line

        # timing loop: NCO
        tau = self.tau - NCO_ONE
        if self.issue:
            tau += NCO_PERIOD
        if self.control_valid:
            tau += self.control
        if phase_step:
            tau += NCO_ONE
        issue_next = 1 if tau < NCO_ONE else 0
        mu_next = 0 if tau < 0 else (tau >> 8) & 0xFF

        # timing loop: PI filter, second stage
        if self.filter_valid:
            integ_next = min(max(self.integ + self.integ_step,
                                 -INTEGRATOR_LIMIT), INTEGRATOR_LIMIT)
            control_next = self.prop + (self.integ >> 8)
            control_next = min(max(control_next, -CONTROL_LIMIT),
                               CONTROL_LIMIT - 1)
        else:
            integ_next = self.integ
            control_next = self.control
        if restart:
            integ_next = 0
        control_valid_next = self.filter_valid

        # timing loop: PI filter, first stage
        if self.ted_valid:
            prop_next = (self.ted_error << 10) >> self.kp_shift
            integ_step_next = (self.ted_error << 14) >> self.ki_shift
        else:
            prop_next = self.prop
            integ_step_next = self.integ_step
        filter_valid_next = self.ted_valid

        # timing loop: slicer and timing error
        if self.interp_valid:
            y = self.interp_y
            decision = slice_level(y)
            residual = y - 256 * decision
            if acquiring:
                current = -1 if y < 0 else 1
                previous = -1 if self.bit_y < 0 else 1
            else:
                current = decision
                previous = self.bit_decision
            error = y * previous - self.bit_y * current
            ted_next = error if adapt_ok else 0
            bit_y_next = y
            decision_next = decision
            residual_next = residual
        else:
            ted_next = self.ted_error
            bit_y_next = self.bit_y
            decision_next = self.bit_decision
            residual_next = self.bit_residual
        ted_valid_next = self.interp_valid

        # interpolator: evaluation at mu
        c0, c1, c2, c3 = self.c0, self.c1, self.c2, self.c3
        mu = self.mu
        e1_next = (c0, c2, c1 * mu, c3 * mu, (mu * mu) >> 4)
        p_c0, p_c2, p1, p3, mu_square = self.e1
        a_term = (p_c0 << 10) + p1
        b_term = ((p_c2 << 8) + p3) >> 8
        e2_next = (a_term, b_term, mu_square)
        a_keep, b_keep, m_keep = self.e2
        e3_next = (a_keep, b_keep * m_keep)
        a_last, q_last = self.e3
        y_next = saturate(((a_last << 4) + q_last + (1 << 13)) >> 14, 10)
        valid_next = [self.issue, self.valid[0], self.valid[1]]
        interp_valid_next = self.valid[2]

        # interpolator: Farrow coefficients
        c0_next = self.x0
        c1_next = (self.s1 * 683) >> 10
        c2_next = self.s2 << 1
        c3_next = (self.s3 * 683) >> 10
        x2 = self.eq_sample
        x1, x0, xm1 = self.history
        s1_next = -2 * xm1 - 3 * x0 + 6 * x1 - x2
        s2_next = xm1 - 2 * x0 + x1
        s3_next = -xm1 + 3 * x0 - 3 * x1 + x2
        x0_next = x0
        history_next = [x2, x1, x0]

        # equalizer
        main = self.main
        first, second = self.pair
        products_next = [0] * taps
        for k in self.adaptive:
            products_next[k] = line[k] * taps_now[k]
        products_next[first] = self.pair_sum * taps_now[first]
        pair_sum_next = line[first - 1] + line[second - 1]
        terms = [self.products[k] for k in self.adaptive]
        terms.append(self.products[first])
        terms.append(line[main + 1] << 10)
        partial_next = [sum(terms[4 * g:4 * g + 4])
                        for g in range(self.group_count())]
        eq_sum_next = sum(self.partial)
        eq_next = saturate(self.eq_sum >> 10, 10)
        line_next = [self.sample] + line[:-1]

        # gain datapath
        adc_next = adc
        product_next = self.adc_reg * gain_now
        sample_next = saturate(self.gain_product >> 8, 10)

        # commit
        self.tau = tau
        self.issue = issue_next
        self.mu = mu_next
        self.integ = integ_next
        self.control = control_next
        self.control_valid = control_valid_next
        self.prop = prop_next
        self.integ_step = integ_step_next
        self.filter_valid = filter_valid_next
        self.ted_error = ted_next
        self.ted_valid = ted_valid_next
        self.bit_y = bit_y_next
        self.bit_decision = decision_next
        self.bit_residual = residual_next
        self.e1 = e1_next
        self.e2 = e2_next
        self.e3 = e3_next
        self.interp_y = y_next
        self.valid = valid_next
        self.interp_valid = interp_valid_next
        self.c0, self.c1, self.c2, self.c3 = c0_next, c1_next, c2_next, c3_next
        self.s1, self.s2, self.s3 = s1_next, s2_next, s3_next
        self.x0 = x0_next
        self.history = history_next
        self.products = products_next
        self.pair_sum = pair_sum_next
        self.partial = partial_next
        self.eq_sum = eq_sum_next
        self.eq_sample = eq_next
        self.line = line_next
        self.adc_reg = adc_next
        self.gain_product = product_next
        self.sample = sample_next

    def outputs(self):
        """State after the last edge.

        Keys: strobe, strobe_delayed, bit_y, bit_decision, bit_residual
        (valid in a cycle with strobe = 1), window_open, front_enable,
        track_end, mu, issue, interp_y, interp_valid, eq_sample, sample,
        gain, taps (list, index 0 newest), integ (integrator, 2^-24 samples),
        locked (the lock detector's flag).
        """
        track_end = (self.front_enable and not self.window_open
                     and self.drain_count == DRAIN - 1)
        return {
            "strobe": self.strobe,
            "strobe_delayed": self.strobe_delayed,
            "bit_y": self.bit_y,
            "bit_decision": self.bit_decision,
            "bit_residual": self.bit_residual,
            "window_open": self.window_open,
            "front_enable": self.front_enable,
            "track_end": 1 if track_end else 0,
            "mu": self.mu,
            "issue": self.issue,
            "interp_y": self.interp_y,
            "interp_valid": self.interp_valid,
            "eq_sample": self.eq_sample,
            "sample": self.sample,
            "gain": self.gain(),
            "taps": self.taps(),
            "integ": self.integ,
            "locked": self.locked,
        }

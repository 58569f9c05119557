#!/usr/bin/env python3
"""Self-test of the engine-level reference model."""

import pathlib
import sys
import traceback

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import engine as en  # noqa: E402
import gen_cases as gc  # noqa: E402
import numerics as nm  # noqa: E402

PASS_WORDS = nm.pass_through_words()


def kept_samples(beats):
    samples = []
    for word in beats:
        even, odd = word & 0xFFFF, word >> 16
        samples += [even & 0xFF, odd & 0xFF, even >> 8, odd >> 8]
    return [nm.signed(s, 8) for s in samples]


def through(samples):
    return kept_samples(en.output_words(samples, PASS_WORDS))


def ready_engine():
    engine = en.Engine()
    engine.init_done()
    return engine


def write_word(engine, base, row, word):
    low = engine.apb(base + 8 * row, True, word & 0xFFFFFFFF)
    high = engine.apb(base + 8 * row + 4, True, word >> 32)
    return low[0] or high[0]


def test_rounding_half_to_even():
    assert [nm.rs(v, 4, 8) for v in (24, 40, -24, -40, 2047, -2048, -2056)] == [2, 2, -2, -2, 127, -128, -128]


def test_nyquist_gives_top_bits():
    for high, low in ((2032, -2032), (2047, -2048)):
        samples = [high if n % 2 == 0 else low for n in range(128)]
        assert through(samples) == [s >> 4 for s in samples[16:112]]

    # the final rounding is half to even, so -1000 gives -62 and not its top bits
    samples = [-1000 if n % 2 == 0 else 1000 for n in range(128)]
    assert through(samples) == [nm.rs(s, 4, 8) for s in samples[16:112]]


def test_dc_and_bin_32():
    assert through([1024] * 128) == [64] * 96
    tone = [2000, 0, -2000, 0] * 32
    assert through(tone) == [nm.rs(s, 4, 8) for s in tone[16:112]]


def test_beat_layout():
    samples = [16 * (n % 100 - 50) for n in range(128)]
    beats = en.output_words(samples, PASS_WORDS)
    assert len(beats) == 24
    assert kept_samples(beats)[:8] == [s >> 4 for s in samples[16:24]]


def test_identity_pilots_solve_to_pass_through():
    pilots = [nm.pack_words([16384, 0, 0, 16384])] + [nm.pack_words([16384, 0, 0, 0])] * 63
    well, rows = nm.solve(pilots, 0x1000)
    assert well == set(range(33))
    assert [rows[r] for r in range(64)] == PASS_WORDS


def test_threshold_boundary():
    for value, well in ((11585, True), (11584, False)):
        pilots = [nm.pack_words([value, 0, 0, 0])] * 64
        assert (nm.solve_pair(pilots, 7, 0x1000) is not None) == well


def test_refusals_in_init_and_reset():
    engine = en.Engine()
    assert engine.apb(en.STATUS, False) == (True, 0)
    engine.init_done()
    engine.phase = "init"
    assert engine.apb(en.SOLVE, True, 1)[0]
    assert engine.apb(en.BANK_B + 8 * 3 + 4, True, 1)[0]
    assert engine.apb(en.BANK_A, False)[0]
    assert engine.apb(en.STATUS, False) == (False, en.STATUS_INIT)


def test_init_refuses_only_its_list():
    engine = en.Engine()
    engine.reset_released()
    assert engine.apb(en.STATUS, False) == (False, en.STATUS_INIT)
    for addr, write in ((en.SOLVE, True), (en.SWAP_ARM, True), (en.BANK_B + 8, True), (en.BANK_B + 12, True),
                        (en.BANK_A, False)):
        assert engine.apb(addr, write, 1) == (True, 0)
    for addr, write in ((en.CTRL, True), (en.THRESHOLD, True), (en.SWAP_ROUND, True), (en.PILOT, True),
                        (en.PILOT + 4, True), (en.PILOT + 4, False)):
        assert not engine.apb(addr, write, 1)[0]


def split_raw(samples, k):
    """Real and imaginary part of the split's X[64 - k] before rounding and saturation."""
    emitted = nm.fft64([(samples[2 * n], samples[2 * n + 1]) for n in range(64)])
    entries = [None] * 64
    for p in range(64):
        entries[nm.bitrev6(p)] = emitted[p]
    c, s = nm.W128[k]
    a = nm.cadd(entries[k], nm.conj(entries[64 - k]))
    t = nm.cmul((s, -c), nm.csub(entries[k], nm.conj(entries[64 - k])))
    return (a[0] * 16384 - t[0]) / 32768, (t[1] - a[1] * 16384) / 32768


def test_split_output_never_saturates():
    # the largest X[64 - k] of any frame is that of full-scale samples signed like their weights,
    # and rounding in the transform adds a few units at most, far below the 13-bit limit of 4095
    for k in range(1, 32):
        for part in ("re", "im"):
            bound = sum(max(2047 * g, -2048 * g) for g in gc.split_weights(k, part))
            assert bound < 2610
    assert split_raw(gc.split_peak(11, "re"), 11)[0] > 2607
    assert split_raw(gc.split_peak(1, "im"), 1)[1] > 2607
    assert split_raw([-1 - v for v in gc.split_peak(11, "re")], 11)[0] < -2607


def test_windows_and_staging():
    engine = ready_engine()
    assert engine.apb(en.BANK_A, False) == (False, nm.PASS_WORD0 & 0xFFFFFFFF)
    assert write_word(engine, en.BANK_A, 5, 1)
    assert not write_word(engine, en.BANK_B, 5, 0x1111)
    assert engine.apb(en.MARKS0, False) == (False, 0)
    assert not write_word(engine, en.BANK_B, 59, 0x2222)
    assert engine.apb(en.MARKS0, False) == (False, 1 << 5)
    engine.apb(en.PILOT + 4, True, 0xABCD)
    assert engine.pilot[0] == (0xABCD << 32) | 0x2222
    engine.apb(en.CTRL, True, 1)
    assert engine.apb(en.BANK_B, False)[0]
    assert engine.apb(0x100, False) == (True, 0)


def test_swap_flips_marked_pairs_once():
    engine = ready_engine()
    engine.pilot[:64] = [nm.pack_words([16384, 0, 0, 0])] * 64
    engine.pilot[3] = engine.pilot[61] = nm.pack_words([8192, 0, 8192, 0])
    engine.apb(en.CTRL, True, 1)
    assert engine.apb(en.SOLVE, True, 1) == (False, 0)
    assert engine.apb(en.PILOT, False)[0]
    engine.solver_finished()
    engine.apb(en.SWAP_ROUND, True, 10)
    assert engine.apb(en.SWAP_ARM, True, 1) == (False, 0)
    assert engine.apb(en.SOLVE, True, 1)[0]
    assert engine.apb(en.SWAP_ROUND, True, 11)[0]
    _, _, tagged = engine.frame([0] * 128, 9)
    assert not tagged and engine.pending
    _, _, tagged = engine.frame([0] * 128, 10)
    assert tagged and not engine.pending
    assert engine.select[3] == 0 and engine.select[4] == 1 and engine.select[32] == 1
    engine.apb(en.SWAP_ROUND, True, 12)
    assert engine.apb(en.SWAP_ARM, True, 1) == (False, 0)
    before = list(engine.select)
    engine.frame([0] * 128, 12)
    assert engine.select == before
    engine.apb(en.SWAP_ROUND, True, 12)
    assert engine.apb(en.SWAP_ARM, True, 1)[0]


def test_round_wrap_own_round_decides():
    engine = ready_engine()
    engine.apb(en.CTRL, True, 1)
    engine.apb(en.SWAP_ROUND, True, 0x0002)
    engine.frame([0] * 128, 0xFFFE)
    assert engine.apb(en.SWAP_ARM, True, 1) == (False, 0)
    engine.idle_slots(12)
    assert engine.round == 0x000A and not engine.overrun
    _, _, tagged = engine.frame([0] * 128, 0x0001)
    assert not tagged and engine.pending
    _, _, tagged = engine.frame([0] * 128, 0x0002)
    assert tagged


def test_overrun_after_2_15_rounds():
    # one round short of the overrun, then exactly at it
    for slots, switches in ((en.OVERRUN + 1, False), (en.OVERRUN + 2, True)):
        engine = ready_engine()
        engine.apb(en.CTRL, True, 1)
        engine.apb(en.SWAP_ROUND, True, 0x0100)
        engine.frame([0] * 128, 0x00FE)
        assert engine.apb(en.SWAP_ARM, True, 1) == (False, 0)
        engine.apb(en.CTRL, True, 0)
        engine.idle_slots(slots)
        assert engine.overrun == switches
        engine.apb(en.CTRL, True, 1)
        lane = (0x00FE + slots + 2) & 0xFFFF
        assert not en.round_reached(lane, 0x0100)
        _, _, tagged = engine.frame([0] * 128, lane)
        assert tagged == switches and engine.pending != switches

    # a frame in between starts the count again
    engine = ready_engine()
    engine.apb(en.CTRL, True, 1)
    engine.apb(en.SWAP_ROUND, True, 0x0100)
    engine.frame([0] * 128, 0x00FE)
    engine.apb(en.SWAP_ARM, True, 1)
    engine.idle_slots(20)
    engine.frame([0] * 128, 0x00FF)
    engine.idle_slots(en.OVERRUN)
    assert not engine.overrun


def test_overrun_counts_the_start_cycle():
    # the frame of round SWAP_ROUND + k starts in the slot in which ROUND reaches it, or one slot early
    for past in (en.OVERRUN - 1, en.OVERRUN, en.OVERRUN + 1):
        for early, switches in ((0, True), (1, past != en.OVERRUN)):
            engine = ready_engine()
            engine.apb(en.CTRL, True, 1)
            engine.apb(en.SWAP_ROUND, True, 0x0140)
            for frame_round in (0x0118, 0x0119, 0x011A):
                engine.frame([0] * 128, frame_round)
            assert engine.apb(en.SWAP_ARM, True, 1) == (False, 0)
            engine.idle_slots(38 + past - early)
            _, _, tagged = engine.frame([0] * 128, 0x0140 + past)
            assert tagged == switches and engine.pending != switches, (past, early)


def wrap_run(slots):
    """A run with a swap armed 38 slots ahead of the last frame, disabled for `slots` slots."""
    run = gc.Run("check", 1)
    run.boot()
    run.write_row(1, 0, nm.pack_words([0, 0x4000, 0x4000, 0]))
    run.write(en.CTRL, 1)
    run.write(en.SWAP_ROUND, 0x0140)
    for frame_round in (0x0118, 0x0119, 0x011A):
        run.frame([0] * 128, frame_round)
    run.write(en.SWAP_ARM, 1)
    run.write(en.CTRL, 0)
    run.wait_cycles(64 * slots)
    run.write(en.CTRL, 1)
    return run


def rejected(make):
    try:
        make()
    except AssertionError:
        return True
    return False


def test_exact_frames_in_the_generator():
    # the frame of round SWAP_ROUND + 2^15 in its exact slot switches
    run = wrap_run(38 + en.OVERRUN - 16)
    tagged = run.frame([1000] * 128, 0x0140 + en.OVERRUN, slots=38 + en.OVERRUN)
    run.drain()
    assert run.expect[24 * tagged:24 * tagged + 24] != run.variants[:24]
    assert not run.model.pending

    # a wait past the slot, and the same frame started at once with the model told one slot less, are refused
    run = wrap_run(38 + en.OVERRUN)
    assert rejected(lambda: run.frame([0] * 128, 0x0140 + en.OVERRUN, slots=38 + en.OVERRUN))
    run = wrap_run(38 + en.OVERRUN - 1)
    run.model.idle_slots(38 + en.OVERRUN - 1)
    run.frame([0] * 128, 0x0140 + en.OVERRUN, start=gc.START_NOW)
    assert rejected(run.drain)


def stall_switch(last, stall):
    """Round on which an engine switches whose lane stops after its frame of round `last` and resumes `stall`
    cycles after the next slot, with SWAP_ROUND 100 armed while round 82 runs."""
    engine = ready_engine()
    engine.apb(en.CTRL, True, 1)
    engine.apb(en.SWAP_ROUND, True, 100)
    for frame_round in range(80, last + 1):
        engine.frame([0] * 128, frame_round)
        if frame_round == 82:
            assert engine.apb(en.SWAP_ARM, True, 1) == (False, 0)
    engine.idle_slots((64 + stall) // 64)
    for frame_round in range(last + 1, 103):
        if engine.frame([0] * 128, frame_round)[2]:
            return frame_round
    return None


def test_swap_after_a_lane_stall():
    for stall in (700, 720, 768, 800, 2000):
        assert stall_switch(88, stall) == 100
        assert stall_switch(87, stall) == 100


def test_initialisation_cycles():
    assert en.RESET_LAST + 2 == en.INIT_FIRST_WRITE
    assert en.INIT_LAST_WRITE - en.INIT_FIRST_WRITE + 1 == 64
    assert [en.init_status(m) for m in (130, 131, 132)] == [True, True, False]
    assert [en.init_refuses(m) for m in (130, 131, 132)] == [True, True, False]
    assert en.READY_FIRST == en.INIT_STATUS_LAST + 1


def test_restart_after_the_last_output_beat():
    assert en.LAST_BEAT_OUT == 280
    assert [en.busy_after_start(k) for k in (0, 279, 280, 281, 284)] == [True, True, True, False, False]
    assert [en.second_start(k) for k in (64, 256, 279, 280)] == ["start", "start", "misaligned", "misaligned"]
    assert all(en.second_start(k) == "start" for k in range(281, 400))


def test_arm_before_first_frame_after_reset():
    engine = ready_engine()
    engine.apb(en.SWAP_ROUND, True, 0x0000)
    assert engine.apb(en.SWAP_ARM, True, 1) == (False, 0)
    engine.core_reset()
    engine.init_done()
    assert not engine.pending and engine.select == [0] * 33
    assert engine.apb(en.ROUND, False) == (False, 0)


def test_counters():
    engine = ready_engine()
    engine.apb(en.CTRL, True, 1)
    engine.frame([5] * 128, 1, missing=range(3, 7))
    engine.misaligned_sof()
    assert engine.apb(en.ERR_BROKEN, False) == (False, 1)
    assert engine.apb(en.ERR_ALIGN, False) == (False, 1)
    assert engine.apb(en.FRAMES, False) == (False, 1)
    engine.apb(en.ERR_BROKEN, True, 0x55)
    assert engine.apb(en.ERR_BROKEN, False) == (False, 0)


def arm_outcome(offset, frame_round, lead, known=True):
    """Round of the frame that an arm near a start tags, with SWAP_ROUND at 100, or "pslverr"."""
    engine = ready_engine()
    engine.apb(en.CTRL, True, 1)
    engine.apb(en.SWAP_ROUND, True, 100)
    if known:
        engine.frame([0] * 128, 80)
    err, _ = engine.swap_arm_at(offset, frame_round, lead)
    if err:
        return "pslverr"
    for n in range(6):
        _, _, tagged = engine.frame([0] * 128, frame_round + n)
        if tagged:
            return frame_round + n
    return None


def test_arm_at_the_swap_frame_start():
    # frames in consecutive slots, then the round unknown and a restart with ROUND below the frame's own
    for known, lead in ((True, 0), (False, None), (True, None)):
        for offset in range(-4, 5):
            outcome = arm_outcome(offset, 100, lead, known)
            if offset <= 1:
                assert outcome == 100
            else:
                assert outcome == "pslverr"


def test_arm_on_a_restart_past_the_prediction():
    # the lane resumes with round 97 while ROUND has predicted 100 from `lead` cycles before the start
    expected = {
        0: [100] * 7,
        1: [100, 100, 100, 100, "pslverr", 100, 100],
        2: [100, 100, 100, "pslverr", "pslverr", 100, 100],
        3: [100, 100, "pslverr", "pslverr", "pslverr", 100, 100],
    }
    for lead, rounds in expected.items():
        seen = [arm_outcome(offset, 97, lead) for offset in range(-3, 4)]
        assert seen == rounds, (lead, seen)


def test_core_reset_across_a_transfer():
    for step in en.CUT_STEPS:
        engine = ready_engine()
        engine.apb(en.THRESHOLD, True, 0x1234)
        outcome = engine.apb_cut(en.THRESHOLD, False, 0, step)
        if step in ("before", "taken", "performed"):
            assert outcome == (True, 0)
        else:
            assert outcome == (False, 0x1234), (step, outcome)
        assert engine.phase == "reset" and engine.threshold == 0x1000

        engine = ready_engine()
        assert engine.apb_cut(0x100, True, 5, step) == (True, 0)


def main():
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    failed = 0
    for test in tests:
        try:
            test()
        except Exception:
            failed += 1
            print(f"FAIL {test.__name__}")
            traceback.print_exc()
    print(f"{len(tests) - failed} of {len(tests)} model tests pass")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

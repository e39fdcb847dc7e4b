import functools

import numpy as np
import pytest

from chbuf_model import link, precoder

# Interface timing budget, Output link transmit, in ps per side
HALF_UI = 833
DUTY_TERM = 50
STEP_TERM = 75
OTHER_TERMS = 50 + 90 + 25 + 320                # jitter, drift, delay line, setup or hold
BUDGET_MARGIN = HALF_UI - DUTY_TERM - STEP_TERM - OTHER_TERMS

# Interface document, Output link training
IDLE_GROUPS = 192
TRAINING_GROUPS = 151

APERTURES = (0.0, 100.0, 420.0)
FRAME_ARRIVALS = range(-600, 600, 100)
STEPS = 10
SLIPS = (0, 1, -1, 2, -2, 3, -3, 0, 1, -1)     # whole bits, rolled from case to case
BLOCK_GROUPS = 103

EARLIER_FAULTS = {
    "frame lane without one rotation": precoder.Rule(frame_rotation=False, circular=True, signed_shift=True),
    "sweep not circular": precoder.Rule(frame_rotation=True, circular=False, signed_shift=True),
    "delay-only bit shift": precoder.Rule(frame_rotation=True, circular=True, signed_shift=False),
    "all three": precoder.Rule(frame_rotation=False, circular=False, signed_shift=False),
}


@functools.lru_cache(maxsize=None)
def wire():
    rng = np.random.default_rng(7)
    outputs = [int(x) for x in rng.integers(0, 1 << 32, 512)]
    block = link.groups_from_words(link.output_block(0x0102, 0x33, False, False, 1, 0, outputs))
    groups = [link.idle_group()] * IDLE_GROUPS + block + [link.idle_group()] * 8
    return precoder.wire_bits(groups)


@functools.lru_cache(maxsize=None)
def parities():
    return precoder.transition_parities(wire())


def cases(every=1):
    """Static skew over +-600 ps, and on every other case data lanes up to 3 bits late or early."""
    number = 0
    for aperture in APERTURES:
        for frame_step, frame_base in enumerate(FRAME_ARRIVALS):
            for step in range(STEPS):
                number += 1
                if number % every:
                    continue
                skew = [((120 * lane + 131 * step + 17 * frame_step) % 1201) - 600 for lane in range(link.LANES)]
                slips = np.roll(SLIPS, step) if step % 2 else np.zeros(link.LANES)
                arrival = [frame_base + 7 * step] + list(np.array(skew) + precoder.UI * slips)
                yield aperture, arrival, number


def run_case(rule, aperture, arrival, seed):
    rng = np.random.default_rng(seed)
    lanes = precoder.Lanes(wire(), arrival, rng, aperture=aperture)
    training = precoder.train(lanes, rule, start=int(rng.integers(0, 16)), limit=IDLE_GROUPS * 16)
    if training is None:
        return dict(trained=False, block=False, groups=None, margins=[-np.inf])

    # BLOCK AFTER TRAINING
    first = max(training.groups, IDLE_GROUPS - 4) * 16
    _, symbols, data = precoder.receive(lanes, training, first, BLOCK_GROUPS + 8)
    sent = precoder.values(wire()[1:, IDLE_GROUPS * 16:(IDLE_GROUPS + BLOCK_GROUPS) * 16])
    sob = np.flatnonzero(symbols == link.SOB)
    block = bool(sob.size) and np.array_equal(data[:, sob[0]:sob[0] + BLOCK_GROUPS], sent)

    # MARGIN PER LANE
    # The distance takes the model's duty cycle offset and leaves out jitter, so it is set
    # against every other term of the budget.
    delays = [training.frame_delay] + list(training.delays)
    margins = [lanes.distance(lane, delay, parities()[lane]) - OTHER_TERMS for lane, delay in enumerate(delays)]
    return dict(trained=bool(np.all(training.trained)), block=block, groups=training.groups, margins=margins)


@functools.lru_cache(maxsize=None)
def results(rule, every=1):
    return [(aperture, run_case(rule, aperture, arrival, seed)) for aperture, arrival, seed in cases(every)]


def misses(rule, every=1):
    found = dict.fromkeys(("frame lane off centre", "data lane off centre", "not trained",
                           "block lost after the word check", "training past the IDLE time"), 0)
    for _, result in results(rule, every):
        found["frame lane off centre"] += result["margins"][0] < BUDGET_MARGIN
        found["data lane off centre"] += min(result["margins"][1:], default=-np.inf) < BUDGET_MARGIN
        found["not trained"] += not result["trained"]
        found["block lost after the word check"] += result["trained"] and not result["block"]
        found["training past the IDLE time"] += result["groups"] is not None and result["groups"] > IDLE_GROUPS
    return found


# WRITTEN RULE
def test_budget_figure():
    assert BUDGET_MARGIN == 223


def test_written_rule_trains_every_lane():
    found = misses(precoder.WRITTEN)
    assert not any(found.values()), found


@pytest.mark.parametrize("aperture", APERTURES)
def test_written_rule_keeps_the_budget_margin(aperture):
    margins = np.array([result["margins"] for z, result in results(precoder.WRITTEN) if z == aperture])
    frame, data = margins[:, 0].min(), margins[:, 1:].min()
    print("aperture %.0f ps: least margin %.0f ps on the frame lane, %.0f ps on a data lane" % (aperture, frame, data))
    assert min(frame, data) >= BUDGET_MARGIN


def test_training_fits_the_idle_time():
    groups = [result["groups"] for _, result in results(precoder.WRITTEN)]
    print("training ends after %d to %d groups" % (min(groups), max(groups)))
    assert max(groups) <= TRAINING_GROUPS <= IDLE_GROUPS


# EARLIER RULE
# Each fault of the earlier text is brought back and must be caught by the checks above.
@pytest.mark.parametrize("name, symptom", [
    ("frame lane without one rotation", "frame lane off centre"),
    ("sweep not circular", "data lane off centre"),
    ("delay-only bit shift", "block lost after the word check"),
    ("all three", "block lost after the word check"),
])
def test_earlier_rule_is_caught(name, symptom):
    found = misses(EARLIER_FAULTS[name], every=3)
    print(name, found)
    assert found[symptom] > 0


def test_group_slip_passes_the_word_check():
    # A lane one bit late, delayed by 15 bits instead of advanced by one, sits a whole group
    # late. Every IDLE group carries the same word, so only the block shows it.
    rule = EARLIER_FAULTS["delay-only bit shift"]
    slipped = [result for _, result in results(rule, every=3) if result["trained"] and not result["block"]]
    assert slipped and all(min(result["margins"]) >= BUDGET_MARGIN for result in slipped)

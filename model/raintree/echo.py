from .fixed import round_shift, sat16, sat30, saturate

TAPS_MIN = 24
TAPS_MAX = 40

# coefficients carry four fraction bits below the 18 that enter the product
WEIGHT_BITS = 22
FRACTION_BITS = 4


def estimate(weights, history):
    # one tap a cycle into the saturating accumulator, history[k] being x[n-k]
    acc = 0
    for weight, word in zip(weights, history):
        acc = sat30(acc + (weight >> FRACTION_BITS) * word)
    return sat16((acc + (1 << 16)) >> 17)


def cancel(adc, dac, taps, shift, weights=None):
    assert TAPS_MIN <= taps <= TAPS_MAX
    assert 0 <= shift <= 15
    assert len(adc) == len(dac)
    weights = list(weights) if weights is not None else [0] * taps
    errors = []

    def reference(index):
        return dac[index] if index >= 0 else 0

    for n in range(len(adc)):
        history = [reference(n - k) for k in range(taps)]
        errors.append(sat16(adc[n] - estimate(weights, history)))

        # the pass of sample n writes back each coefficient with e[n-2], after its product is taken
        error = errors[n - 2] if n >= 2 else 0
        step = round_shift(error, shift)
        for k in range(taps):
            if reference(n - 2 - k) >= 0:
                weights[k] = saturate(weights[k] + step, WEIGHT_BITS)
            else:
                weights[k] = saturate(weights[k] - step, WEIGHT_BITS)
    return errors, weights


def line_echo(dac, path, delay=2):
    # DAC word n - delay - k reaches ADC sample n through path[k]; words before the first are 0
    return [sum(tap * dac[n - delay - k] for k, tap in enumerate(path) if n - delay - k >= 0)
            for n in range(len(dac))]


def pass_cycles(taps):
    # issue cycles, then the product register and the accumulate
    return taps + 2


def pass_timing(taps):
    start = 19
    end = start + pass_cycles(taps)
    return {
        "taps": taps,
        "cycles": pass_cycles(taps),
        "start_count": start,
        "ready_count": end - 40,
        "slack_to_count_21": 21 - (end - 40),
    }

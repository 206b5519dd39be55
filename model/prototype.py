# Prototype filter

import math

from biebrza_model import PHASES, TAPS

LENGTH = PHASES * TAPS
DC_SUM = 1 << 14


def bessel_i0(x):
    total = 1.0
    term = 1.0
    k = 1
    while term > 1e-17 * total:
        term *= (x / (2 * k)) ** 2
        total += term
        k += 1
    return total


def design(cutoff=0.36, beta=7.0):
    """Kaiser-windowed sinc at 32x oversampling, cutoff in units of the input rate.

    Every phase is rounded to 16 bits and sums to 2^14 exactly. Corrections are
    mirrored between phases p and 31 - p, so the prototype stays symmetric and
    its group delay stays 1023.5 taps.
    """
    centre = (LENGTH - 1) / 2
    band = cutoff / PHASES
    ideal = []
    for n in range(LENGTH):
        t = n - centre
        sinc = 2 * band * (math.sin(2 * math.pi * band * t) / (2 * math.pi * band * t))
        ratio = 2 * n / (LENGTH - 1) - 1
        window = bessel_i0(beta * math.sqrt(max(0.0, 1 - ratio * ratio))) / bessel_i0(beta)
        ideal.append(sinc * window)

    taps = [0] * LENGTH
    for p in range(PHASES // 2):
        phase = [ideal[PHASES * j + p] for j in range(TAPS)]
        factor = DC_SUM / sum(phase)
        rounded = [round(v * factor) for v in phase]

        # Put the rounding residue on the largest tap
        largest = max(range(TAPS), key=lambda j: abs(rounded[j]))
        rounded[largest] += DC_SUM - sum(rounded)

        for j in range(TAPS):
            taps[PHASES * j + p] = rounded[j]
            taps[LENGTH - 1 - (PHASES * j + p)] = rounded[j]
    return taps

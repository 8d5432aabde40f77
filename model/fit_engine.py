"""Fit engine reference model."""

import math

# Accumulated products drop this many more low bits than the engine does.
# Only the accuracy test changes it, to show that a short accumulator fails.
ACCUMULATOR_DROP_BITS = 0

EXP_ENTRIES = 64
RSQRT_FIRST = 16
RSQRT_ENTRIES = 48
QUALITY_FAILED = 255
SIGMA16_MIN = 8


def exp_table():
    """exp(-z*z/2) at z = i/16 in Q2.14, with the step to the next entry."""
    values = [round(math.exp(-((index / 16.0) ** 2) / 2.0) * 16384) for index in range(EXP_ENTRIES)]
    values.append(0)
    return [(values[index], values[index] - values[index + 1]) for index in range(EXP_ENTRIES)]


def rsqrt_table():
    """Seed y0 (Q2.14) and y0**3/2 (Q4.12) for m in [index/64, (index+1)/64)."""
    table = []
    for index in range(RSQRT_FIRST, RSQRT_FIRST + RSQRT_ENTRIES):
        middle = (index + 0.5) / 64.0
        seed = round(16384 / math.sqrt(middle))
        cube = round((seed / 16384.0) ** 3 / 2.0 * 4096)
        table.append((seed, cube))
    return table


EXP_TABLE = exp_table()
RSQRT_TABLE = rsqrt_table()


def wrap(value, bits):
    """Two's complement wrap to a signed width."""
    half = 1 << (bits - 1)
    return ((value + half) & ((1 << bits) - 1)) - half


def saturate(value, bits):
    """Clamp to a signed width."""
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def shift(value, amount):
    """Left shift for a positive amount, arithmetic right shift otherwise."""
    return value << amount if amount >= 0 else value >> -amount


def msb(value):
    """Position of the leading one of a positive value, 0 for zero."""
    return max(value.bit_length() - 1, 0)


def divide(numerator, divisor):
    """Serial divider: 16-bit quotient, saturated, 0xFFFF for a divisor <= 0."""
    if divisor <= 0:
        return 0xFFFF
    return min(numerator // divisor, 0xFFFF)


def norm_shift(value):
    """Half the even left shift that brings a positive 24-bit value into [2^20, 2^22)."""
    if value <= 0:
        return 10
    return (21 - msb(value)) >> 1


def block_exponent(samples):
    """Left shift that brings the largest |sample| to full scale."""
    combined = 0
    for sample in samples:
        combined |= (sample ^ (sample >> 15)) & 0x7FFF
    return 15 - combined.bit_length()


def jacobian(z_value, amplitude):
    """Normalized columns e, e*z, e*z^2 and the model term for one sample."""
    magnitude = abs(z_value)
    if magnitude >= 1 << 16:
        e_value = 0
    else:
        base, step = EXP_TABLE[magnitude >> 10]
        e_value = base - ((step * (magnitude & 0x3FF)) >> 10)
    z_operand = saturate(z_value >> 2, 16)
    ez_value = (e_value * z_operand) >> 12
    ez2_value = (ez_value * z_operand) >> 12
    model_value = (amplitude * e_value) >> 14
    return [e_value, ez_value, ez2_value], model_value


def accumulate(scaled, params):
    """Normal equations of one iteration: lower triangle of the augmented matrix,
    and the sum of squared residuals in 2^-2 of the squared scaled residual."""
    peaks = len(params)
    size = 3 * peaks + 1
    product_shift = 13 + ACCUMULATOR_DROP_BITS
    matrix = [[0] * size for _ in range(size)]
    sum_squares = 0
    z_start = [-((center * width) >> 9) for _, center, width in params]
    for time, sample in enumerate(scaled):
        vector = []
        model_sum = 0
        for peak, (amplitude, _, width) in enumerate(params):
            columns, model_value = jacobian(z_start[peak] + time * width, amplitude)
            vector.extend(columns)
            model_sum += model_value
        residual = max(-32767, min(32767, sample - model_sum))
        vector.append(residual)
        sum_squares += (residual * residual) >> 2
        for row in range(size):
            for column in range(row + 1):
                product = (vector[row] * vector[column]) >> product_shift
                matrix[row][column] = wrap(matrix[row][column] + (product << ACCUMULATOR_DROP_BITS), 24)
    return matrix, sum_squares


def reciprocal_sqrt(pivot):
    """Mantissa (Q2.14) and extra exponent of 1/sqrt of a pivot."""
    exponent = norm_shift(pivot)
    normalized = pivot << (2 * exponent)
    seed, cube = RSQRT_TABLE[(normalized >> 16) - RSQRT_FIRST]
    mantissa = (3 * seed >> 1) - (((normalized >> 7) * cube) >> 13)
    return max(0, min(32767, mantissa)), exponent


def solve(matrix):
    """Normalized step by Cholesky factors of the equilibrated augmented matrix.

    Returns (step, exponents) with the step in Q6.10, or None for a failed pivot.
    """
    size = len(matrix)
    last = size - 1
    entry = [row[:] for row in matrix]
    exponent = [norm_shift(entry[index][index]) for index in range(size)]
    threshold = [entry[index][index] >> 10 for index in range(last)]

    # Factor column by column
    for pivot_index in range(last):
        pivot = entry[pivot_index][pivot_index]
        if pivot <= 0 or pivot < threshold[pivot_index]:
            return None
        mantissa, pivot_exponent = reciprocal_sqrt(pivot)
        extra = pivot_exponent - exponent[pivot_index]
        column = {}
        for row in range(pivot_index + 1, size):
            scaled = saturate(shift(entry[row][pivot_index], exponent[row] + exponent[pivot_index] - 8), 16)
            column[row] = saturate((scaled * mantissa) >> (14 - extra), 16)
        for row in range(pivot_index + 1, size):
            for other in range(pivot_index + 1, row + 1):
                if row == last and other == last:
                    continue
                product = (column[row] * column[other]) >> (6 + exponent[row] + exponent[other])
                entry[row][other] = wrap(entry[row][other] - product, 24)
        for row in range(pivot_index + 1, size):
            entry[row][pivot_index] = wrap((column[row] * mantissa) >> (18 - extra), 24)

    # Back substitution with the unit factor
    step = [0] * last
    step[last - 1] = saturate(entry[last][last - 1], 16)
    for known in range(last - 1, 0, -1):
        for row in range(known):
            factor = saturate(entry[known][row] << 1, 16)
            entry[last][row] = wrap(entry[last][row] - ((factor * step[known]) >> 11), 24)
        step[known - 1] = saturate(entry[last][known - 1], 16)
    return step, exponent


def quality(sum_squares, exponent, degrees):
    """Mean squared residual per degree of freedom in units of 16 counts squared."""
    numerator = sum_squares >> (2 * exponent)
    return min(divide(numerator, max(degrees, 1)), 255)


def amplitude_out(amplitude, exponent):
    """Undo the block exponent, rounded."""
    if exponent == 0:
        return min(2 * amplitude, 32767)
    if exponent == 1:
        return amplitude
    return (amplitude + (1 << (exponent - 2))) >> (exponent - 1)


def seed_hits(seeds, not_converged=False):
    """Report the seeds with the fit-failed flag."""
    return [{"amplitude": amplitude, "center16": center16, "sigma16": sigma16,
             "quality": QUALITY_FAILED, "not_converged": not_converged, "fit_failed": True}
            for amplitude, center16, sigma16 in seeds]


def iterate(scaled, params, step_limit):
    """One Gauss-Newton iteration: (new params, converged, sum of squares) or None."""
    length = len(scaled)
    matrix, sum_squares = accumulate(scaled, params)
    result = solve(matrix)
    if result is None:
        return None
    step, exponent = result
    last = len(matrix) - 1
    updated = []
    converged = True
    for peak, (amplitude, center, width) in enumerate(params):
        scale = min(divide(1 << 22, (amplitude * width) >> 14), 0x7FFF)
        width_squared = min((width * width) >> 14, 32767)
        base = 3 * peak
        amplitude_step = saturate(shift(step[base], 4 + exponent[base] - exponent[last]), 16)
        center_step = saturate(shift(step[base + 1] * scale, exponent[base + 1] - exponent[last] - 8), 16)
        sigma_step = saturate(shift(step[base + 2] * scale, exponent[base + 2] - exponent[last] - 8), 16)
        width_step = -((sigma_step * width_squared) >> 10)
        new_amplitude = amplitude + amplitude_step
        new_center = center + (center_step >> 1)
        new_width = width + width_step
        if new_amplitude <= 0 or new_width <= 0 or new_center < 0 or new_center > (length - 1) << 9:
            return None
        if max(abs(amplitude_step), abs(center_step), abs(sigma_step)) >= step_limit:
            converged = False
        updated.append((min(new_amplitude, 32767), new_center, min(new_width, 32767)))
    return updated, converged, sum_squares


def fit_region_detail(samples, seeds, max_iterations, step_limit):
    """fit_region's hits with the number of iterations run and whether the fit failed."""
    length = len(samples)
    peaks = len(seeds)
    if length < 3 or peaks > length // 3:
        return seed_hits(seeds), 0, True

    # Scale the region and the seeds
    exponent = block_exponent(samples)
    scaled = [(sample << exponent) >> 1 for sample in samples]
    params = []
    for amplitude, center16, sigma16 in seeds:
        params.append((saturate((amplitude << exponent) >> 1, 16),
                       center16 << 5,
                       min(divide(1 << 18, max(sigma16, SIGMA16_MIN)), 32767)))
    if any(amplitude <= 0 for amplitude, _, _ in params):
        return seed_hits(seeds), 0, True

    # Iterate to convergence or the limit
    converged = False
    sum_squares = 0
    iterations = 0
    for _ in range(max_iterations):
        iterations += 1
        outcome = iterate(scaled, params, step_limit)
        if outcome is None:
            return seed_hits(seeds), iterations, True
        params, converged, sum_squares = outcome
        if converged:
            break

    # Report in ascending center order
    degrees = length - 3 * peaks
    fit_quality = quality(sum_squares, exponent, degrees)
    hits = []
    for amplitude, center, width in params:
        hits.append({"amplitude": amplitude_out(amplitude, exponent),
                     "center16": (center + 16) >> 5,
                     "sigma16": min((divide(1 << 19, width) + 1) >> 1, 1023),
                     "quality": fit_quality,
                     "not_converged": not converged,
                     "fit_failed": False})
    return sorted(hits, key=lambda hit: hit["center16"]), iterations, False


def fit_region(samples, seeds, max_iterations, step_limit):
    """samples: list of ints (signed 16-bit, 1..64 of them); seeds: list of
    (amplitude, center16, sigma16), 1..3 tuples in ascending center order;
    returns a list of dicts, one per peak in ascending center order, with keys
    amplitude, center16, sigma16, quality, not_converged, fit_failed (ints /
    bools), exactly as the RTL reports them (center16 relative to the region
    start, before adding start*16)."""
    return fit_region_detail(samples, seeds, max_iterations, step_limit)[0]


LANE_B_COLUMNS = (1, 2, 5, 6, 9)
DIVIDE_CYCLES = 18


def lane_of(column):
    """Lane that holds a column of the normal equations: 0 for A, 1 for B."""
    return 1 if column in LANE_B_COLUMNS else 0


def pivot_cycles(peaks, pivot):
    """Cycles from a pivot's read to the next pivot's read (or the back substitution)."""
    last = 3 * peaks
    rows = last - pivot
    walk_start = 5 + rows if rows > 3 else 9
    walk = [(row, column) for row in range(pivot + 1, last + 1)
            for column in range(pivot + 1, row + 1) if (row, column) != (last, last)]
    updates = rows
    cycle = walk_start
    last_issue = 0
    while walk or updates:
        walk_lane = lane_of(walk[0][1]) if walk else None
        if walk:
            walk.pop(0)
            last_issue = cycle
        if updates and walk_lane != lane_of(pivot):
            updates -= 1
            last_issue = cycle
        cycle += 1
    return last_issue + 4


def back_cycles(peaks):
    """Cycles of the back substitution, from its first cycle to the conversion."""
    last = 3 * peaks
    step = last - 1
    row = last - 2
    wait = 0
    history = [None, None, None]
    cycle = 0
    while True:
        if row < 0 and wait == 0 and step == 1:
            return cycle + 1
        if row < 0 and wait == 0:
            step_now, row_now = step - 1, step - 2
        else:
            step_now, row_now = step, row
        issue = row_now >= 0 and history[2] != lane_of(row_now)
        history = [lane_of(row_now) if issue else None] + history[:2]
        if issue and row_now == step_now - 1:
            wait = 3
        elif wait:
            wait -= 1
        step = step_now
        row = row_now - 1 if issue else row_now
        cycle += 1


def iteration_cycles(length, peaks):
    """Cycles of one iteration, from the solver's start to its done pulse."""
    period = {1: 5, 2: 14, 3: 28}[peaks]
    setup = 4 if peaks == 1 else 3 * peaks
    lane_delay = 8 + 2 * peaks
    last_product = setup + lane_delay + length * period
    pivots = sum(pivot_cycles(peaks, pivot) for pivot in range(3 * peaks))
    convert = 3 * peaks + 7
    return last_product + 5 + pivots + back_cycles(peaks) + convert


def region_cycles(length, peaks, iterations, failed=False):
    """Cycles from taking a copied region to its region_done pulse, hit_ready held high.
    A failed region with no iteration was not fitted."""
    if length < 3 or peaks > length // 3 or (failed and iterations == 0):
        return peaks + 3
    fit_start = DIVIDE_CYCLES * peaks + 1
    last_done = fit_start + iterations * iteration_cycles(length, peaks)
    if failed:
        return last_done + peaks + 2
    return last_done + DIVIDE_CYCLES * (peaks + 1) + 3 + peaks


def write_tables(directory):
    """Write the exponential and reciprocal square root ROMs as Verilog."""
    exp_lines = ["// Generated by model/fit_engine.py (python3 -m model.fit_engine rtl); do not edit",
                 "module engine_exp_table (",
                 "    input  wire [5:0]  index,",
                 "    output reg  [14:0] base,",
                 "    output reg  [9:0]  step",
                 ");",
                 "",
                 "    always @(*) begin",
                 "        case (index)"]
    for index, (base, step) in enumerate(EXP_TABLE):
        exp_lines.append("            6'd%d: {base, step} = {15'd%d, 10'd%d};" % (index, base, step))
    exp_lines += ["            default: {base, step} = 25'd0;",
                  "        endcase",
                  "    end",
                  "",
                  "endmodule",
                  ""]
    rsqrt_lines = ["// Generated by model/fit_engine.py (python3 -m model.fit_engine rtl); do not edit",
                   "module engine_rsqrt_table (",
                   "    input  wire [5:0]  index,",
                   "    output reg  [15:0] seed,",
                   "    output reg  [15:0] cube",
                   ");",
                   "",
                   "    always @(*) begin",
                   "        case (index)"]
    for offset, (seed, cube) in enumerate(RSQRT_TABLE):
        rsqrt_lines.append("            6'd%d: {seed, cube} = {16'd%d, 16'd%d};"
                           % (RSQRT_FIRST + offset, seed, cube))
    rsqrt_lines += ["            default: {seed, cube} = 32'd0;",
                    "        endcase",
                    "    end",
                    "",
                    "endmodule",
                    ""]
    with open(directory + "/engine_exp_table.v", "w") as handle:
        handle.write("\n".join(exp_lines))
    with open(directory + "/engine_rsqrt_table.v", "w") as handle:
        handle.write("\n".join(rsqrt_lines))


if __name__ == "__main__":
    import os
    import sys
    if sys.argv[1:] != ["rtl"]:
        sys.exit("usage: python3 -m model.fit_engine rtl")
    write_tables(os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "rtl"))

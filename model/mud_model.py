from dataclasses import dataclass, field

LAYERS = 8
STEPS = 24
GRAM_BEATS = 16
PRIOR_BEATS = 4
RESULT_BEATS = 4

GRAM_BITS = 12
B_BITS = 16
MEAN_BITS = 10
VARIANCE_BITS = 8
ESTIMATE_BITS = 12
ESTIMATE_MIN = -2047
BROADCAST_BITS = 13
RESIDUAL_BITS = 18
RECIPROCAL_MAX = 65535

DEFAULT_NOISE_VAR = 0x1000
DEFAULT_GAIN = 0x40

SATURATION_KINDS = ("residual", "update", "output_estimate", "output_variance")


# number helpers

def sat(z, n):
    high = (1 << (n - 1)) - 1
    low = -(1 << (n - 1))
    return min(max(z, low), high)


def usat(z, n):
    return min(max(z, 0), (1 << n) - 1)


def rnd(z, s):
    if z >= 0:
        return (z + (1 << (s - 1))) >> s
    return (z + (1 << (s - 1)) - 1) >> s


def fits(z, n):
    return sat(z, n) == z


def signed(value, n):
    value &= (1 << n) - 1
    if value >> (n - 1):
        return value - (1 << n)
    return value


def field_of(word, low, n):
    return (word >> low) & ((1 << n) - 1)


# arithmetic of the plan

def prior_estimate(mean):
    return mean << 2


def reciprocal(diagonal):
    if diagonal <= 0:
        return 0, True
    return min(RECIPROCAL_MAX, (((1 << 26) // diagonal) + 1) >> 1), False


def product(gram, broadcast):
    gram_i, gram_q = gram
    word_i, word_q = broadcast
    product_i = (gram_i * word_i - gram_q * word_q) >> 7
    product_q = (gram_i * word_q + gram_q * word_i) >> 7
    return product_i, product_q


def residual_step(old, subtracted, added):
    return sat(old - subtracted + added, RESIDUAL_BITS)


def scaled_update(residual, recip, old):
    change = rnd(residual * recip, 18)
    new = sat(old + change, ESTIMATE_BITS)
    return new, new - old


def output_estimate(estimate, gain):
    """The gain-scaled estimate in the symmetric range -2047 to 2047. The demapper negates
    estimates, and -2048 has no negation in 12 bits, so it is returned as -2047."""
    return max(ESTIMATE_MIN, sat(rnd(estimate * gain, 6), ESTIMATE_BITS))


def output_variance(noise_var, recip, flag):
    """Noise variance times the reciprocal of the diagonal: the first Neumann term of the
    error covariance. The prior variance does not enter, since the Gram matrix is not
    scaled by it and the prior means only seed the sweeps. An unflagged layer reports
    at least 1, because the demapper divides by it."""
    if flag:
        return 255
    return max(1, usat((noise_var * recip + (1 << 17)) >> 18, VARIANCE_BITS))


# one subcarrier, step by step

def _count(counts, kind, clipped, full):
    if counts is not None and clipped != full:
        counts[kind] = counts.get(kind, 0) + 1


def subcarrier(gram, b, mean, prior_var, noise_var, gain, counts=None):
    recips = [reciprocal(gram[k][k][0]) for k in range(LAYERS)]
    estimate = [(0, 0)] * LAYERS
    residual = [(0, 0)] * LAYERS
    result_estimate = [None] * LAYERS
    result_variance = [None] * LAYERS

    for step in range(STEPS):
        layer = step % LAYERS

        # broadcast word
        if step < LAYERS:
            estimate[layer] = (prior_estimate(mean[layer][0]), prior_estimate(mean[layer][1]))
            word = estimate[layer]
        else:
            recip = recips[layer][0]
            new_i, change_i = scaled_update(residual[layer][0], recip, estimate[layer][0])
            new_q, change_q = scaled_update(residual[layer][1], recip, estimate[layer][1])
            for part, new in ((0, new_i), (1, new_q)):
                old = estimate[layer][part]
                _count(counts, "update", new, old + rnd(residual[layer][part] * recip, 18))
            estimate[layer] = (new_i, new_q)
            word = (change_i, change_q)
        assert fits(word[0], BROADCAST_BITS) and fits(word[1], BROADCAST_BITS)

        # lane updates
        for lane in range(LAYERS):
            old = (0, 0) if step == 0 else residual[lane]
            subtracted = product(gram[lane][layer], word)
            assert fits(subtracted[0], RESIDUAL_BITS) and fits(subtracted[1], RESIDUAL_BITS)
            added = b[lane] if step == LAYERS - 1 + lane else (0, 0)
            new = tuple(residual_step(old[p], subtracted[p], added[p]) for p in range(2))
            for p in range(2):
                _count(counts, "residual", new[p], old[p] - subtracted[p] + added[p])
            residual[lane] = new

        # output after the second sweep
        if step >= 2 * LAYERS:
            parts = []
            for part in range(2):
                parts.append(output_estimate(estimate[layer][part], gain))
                # the clip of -2048 is not counted as saturation
                full = rnd(estimate[layer][part] * gain, 6)
                _count(counts, "output_estimate", sat(full, ESTIMATE_BITS), full)
            result_estimate[layer] = tuple(parts)
            recip, flag = recips[layer]
            result_variance[layer] = output_variance(noise_var, recip, flag)
            # the floor of 1 is not counted as saturation
            if not flag:
                _count(counts, "output_variance", result_variance[layer],
                       max(1, (noise_var * recip + (1 << 17)) >> 18))

    nonpos = any(flag for _, flag in recips)
    return result_estimate, result_variance, nonpos


# packets

def pack_gram(gram, b, ignored=None):
    words = []
    for k in range(LAYERS):
        even = 0
        odd = 0
        for j in range(4):
            even |= _pack_complex(gram[j][k], GRAM_BITS) << (24 * j)
            odd |= _pack_complex(gram[j + 4][k], GRAM_BITS) << (24 * j)
        even |= _pack_complex(b[k], B_BITS) << 96
        if ignored is not None:
            odd |= (ignored[k] & 0xFFFFFFFF) << 96
        words.extend([even, odd])
    return words


def unpack_gram(words):
    gram = [[None] * LAYERS for _ in range(LAYERS)]
    b = []
    for k in range(LAYERS):
        even = words[2 * k]
        odd = words[2 * k + 1]
        for j in range(4):
            gram[j][k] = _unpack_complex(even >> (24 * j), GRAM_BITS)
            gram[j + 4][k] = _unpack_complex(odd >> (24 * j), GRAM_BITS)
        b.append(_unpack_complex(even >> 96, B_BITS))
    return gram, b


def pack_priors(mean, prior_var, ignored=None):
    words = []
    for w in range(PRIOR_BEATS):
        word = 0
        for half in range(2):
            layer = 2 * w + half
            entry = _pack_complex(mean[layer], MEAN_BITS)
            entry |= (prior_var[layer] & 0xFF) << 20
            if ignored is not None:
                entry |= (ignored[layer] & 0xF) << 28
            word |= entry << (32 * half)
        words.append(word)
    return words


def unpack_priors(words):
    mean = []
    prior_var = []
    for w in range(PRIOR_BEATS):
        for half in range(2):
            entry = words[w] >> (32 * half)
            mean.append(_unpack_complex(entry, MEAN_BITS))
            prior_var.append(field_of(entry, 20, VARIANCE_BITS))
    return mean, prior_var


def pack_result(estimate, variance):
    words = []
    for w in range(RESULT_BEATS):
        word = 0
        for half in range(2):
            layer = 2 * w + half
            entry = _pack_complex(estimate[layer], ESTIMATE_BITS)
            entry |= (variance[layer] & 0xFF) << 24
            word |= entry << (32 * half)
        words.append(word)
    return words


def unpack_result(words):
    estimate = []
    variance = []
    for w in range(RESULT_BEATS):
        for half in range(2):
            entry = words[w] >> (32 * half)
            estimate.append(_unpack_complex(entry, ESTIMATE_BITS))
            variance.append(field_of(entry, 24, VARIANCE_BITS))
    return estimate, variance


def result_user(tag, gram_error, prior_error, nonpos, mismatch):
    user = tag & 0xFF
    user |= int(gram_error) << 8
    user |= int(prior_error) << 9
    user |= int(nonpos) << 10
    user |= int(mismatch) << 11
    return user


def _pack_complex(value, n):
    mask = (1 << n) - 1
    return (value[0] & mask) | ((value[1] & mask) << n)


def _unpack_complex(word, n):
    return signed(word, n), signed(word >> n, n)


# streams

@dataclass
class Packet:
    tag: int
    words: list
    error: bool


@dataclass
class Result:
    user: int
    beats: list = field(default_factory=lambda: [0] * RESULT_BEATS)
    specified: bool = True


def frame(beats, length):
    packets = []
    words = []
    tag = 0
    discarding = False
    for data, user, last in beats:
        if discarding:
            discarding = not last
            continue
        if not words:
            tag = user & 0xFF
        words.append(data)
        if last or len(words) == length:
            packets.append(Packet(tag, words, len(words) < length or not last))
            discarding = len(words) == length and not last
            words = []
    return packets


def run_stream(gram_beats, prior_beats, noise_var, gain, counts=None):
    gram_packets = frame(gram_beats, GRAM_BEATS)
    prior_packets = frame(prior_beats, PRIOR_BEATS)
    results = []
    for gram_packet, prior_packet in zip(gram_packets, prior_packets):
        mismatch = gram_packet.tag != prior_packet.tag
        if gram_packet.error or prior_packet.error:
            user = result_user(gram_packet.tag, gram_packet.error, prior_packet.error, False, mismatch)
            results.append(Result(user, specified=False))
            continue
        gram, b = unpack_gram(gram_packet.words)
        mean, prior_var = unpack_priors(prior_packet.words)
        estimate, variance, nonpos = subcarrier(gram, b, mean, prior_var, noise_var, gain, counts)
        user = result_user(gram_packet.tag, False, False, nonpos, mismatch)
        results.append(Result(user, pack_result(estimate, variance)))
    return results


def configuration_word(noise_var, gain):
    return ((gain & 0xFF) << 16) | (noise_var & 0xFFFF)

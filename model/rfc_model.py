"""Bit-exact reference of the GOWANDA-RFC update engine.

update() takes a state word, a tone_in word and the configuration, and
returns the tone_out word and the state word after the update. Words are
Python integers holding the 64-bit patterns.
"""

# tone_in fields
IN_DM_I = 0
IN_DM_Q = 12
IN_CM_I = 24
IN_CM_Q = 36
IN_TONE = 48
IN_LINE = 59
IN_SYMBOL_START = 61

# tone_out fields
OUT_CORR_I = 0
OUT_CORR_Q = 12
OUT_EST_I = 24
OUT_EST_Q = 36
OUT_TONE = 48
OUT_LINE = 59
OUT_CORRECTED = 61
OUT_SYMBOL_START = 62

# state word fields
STATE_W_I = 0
STATE_W_Q = 16
STATE_P_FRAC = 32
STATE_P_EXP = 44
STATE_S = 49
STATE_ENABLE = 63

WEIGHT_BITS = 16
WEIGHT_FRAC = 12
P_FRAC_BITS = 12
P_EXP_BITS = 5
P_EXP_MAX = 31
S_BITS = 14
S_SCALE = 9

# enable 0, weight 0, P = 1.0, S = 0
CLEARED_STATE = 0

# reciprocal unit
RECIP_INDEX_BITS = 6
RECIP_DELTA_BITS = 10
RECIP_FRAC = 14
V_FRAC = 24


def _recip_points():
    points = []
    for i in range(65):
        den = 64 + i
        points.append((2 * (64 << RECIP_FRAC) + den) // (2 * den))
    return points


_POINTS = _recip_points()
RECIP_BASE = tuple(_POINTS[:64])
RECIP_SLOPE = tuple(_POINTS[i] - _POINTS[i + 1] for i in range(64))


def field(word, pos, width):
    return (word >> pos) & ((1 << width) - 1)


def signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def sat(value, width):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    return max(low, min(high, value))


def round_shift(value, shift):
    """Round half up and drop `shift` low bits."""
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def redundant_sign_bits(value):
    if value < 0:
        value = ~value
    return 11 - value.bit_length()


def pack_state(enable, w_i, w_q, p_frac, p_exp, smooth):
    word = (w_i & 0xFFFF) << STATE_W_I
    word |= (w_q & 0xFFFF) << STATE_W_Q
    word |= p_frac << STATE_P_FRAC
    word |= p_exp << STATE_P_EXP
    word |= smooth << STATE_S
    word |= (enable & 1) << STATE_ENABLE
    return word


def unpack_state(word):
    return {
        "enable": field(word, STATE_ENABLE, 1),
        "w_i": signed(field(word, STATE_W_I, 16), 16),
        "w_q": signed(field(word, STATE_W_Q, 16), 16),
        "p_frac": field(word, STATE_P_FRAC, P_FRAC_BITS),
        "p_exp": field(word, STATE_P_EXP, P_EXP_BITS),
        "smooth": field(word, STATE_S, S_BITS),
    }


def pack_input(dm_i, dm_q, cm_i, cm_q, tone, line, symbol_start=0):
    word = (dm_i & 0xFFF) << IN_DM_I
    word |= (dm_q & 0xFFF) << IN_DM_Q
    word |= (cm_i & 0xFFF) << IN_CM_I
    word |= (cm_q & 0xFFF) << IN_CM_Q
    word |= (tone & 0x7FF) << IN_TONE
    word |= (line & 3) << IN_LINE
    word |= (symbol_start & 1) << IN_SYMBOL_START
    return word


def reciprocal(value):
    """Mantissa R (units 2^-14) and exponent k with 1/value ~ R 2^-14 2^-k.

    value is lambda + u in units of 2^-24, 49 bits wide."""
    lead = max(value.bit_length() - 1, V_FRAC - 1)
    k = lead - V_FRAC
    mantissa = (value >> (lead - 16)) & 0xFFFF
    index = mantissa >> RECIP_DELTA_BITS
    delta = mantissa & ((1 << RECIP_DELTA_BITS) - 1)
    step = (RECIP_SLOPE[index] * delta + (1 << (RECIP_DELTA_BITS - 1))) >> RECIP_DELTA_BITS
    return RECIP_BASE[index] - step, k


def update(state, word, lambda_shift, smooth_shift, in_range=True):
    """One update. Returns (tone_out word, state word after the update)."""
    d_i = signed(field(word, IN_DM_I, 12), 12)
    d_q = signed(field(word, IN_DM_Q, 12), 12)
    x_i = signed(field(word, IN_CM_I, 12), 12)
    x_q = signed(field(word, IN_CM_Q, 12), 12)
    tone = field(word, IN_TONE, 11)
    line = field(word, IN_LINE, 2)
    symbol_start = field(word, IN_SYMBOL_START, 1)

    st = unpack_state(state)
    active = st["enable"] == 1 and in_range
    w_i = st["w_i"] if active else 0
    w_q = st["w_q"] if active else 0
    p_man = (1 << P_FRAC_BITS) + st["p_frac"]
    p_exp = st["p_exp"]
    smooth = st["smooth"]

    # u = P |x|^2 with |x|^2 cut to 15 significant bits
    power = x_i * x_i + x_q * x_q
    power_shift = max(0, power.bit_length() - 15)
    power_man = power >> power_shift
    u_product = p_man * power_man
    u_shift = power_shift - p_exp + V_FRAC - P_FRAC_BITS
    if u_shift >= 0:
        u_fixed = u_product << u_shift
    else:
        u_fixed = u_product >> -u_shift

    # g = 1 / (lambda + u)
    lam = (1 << V_FRAC) - (1 << (V_FRAC - lambda_shift))
    recip, k = reciprocal(lam + u_fixed)

    # P' = P g, clamped to [2^-31, 1]
    q = p_man * recip
    if q >> 26:
        p_new = round_shift(q, 14)
        e_new = p_exp + k
    else:
        p_new = round_shift(q, 13)
        e_new = p_exp + k + 1
    if p_new == 1 << 13:
        p_new = 1 << 12
        e_new -= 1
    if e_new < 0 or (e_new == 0 and p_new > 1 << 12):
        p_new = 1 << 12
        e_new = 0
    elif e_new > P_EXP_MAX:
        p_new = 1 << 12
        e_new = P_EXP_MAX

    # r = w x, e = d - r
    r_i = sat(round_shift(w_i * x_i - w_q * x_q, WEIGHT_FRAC), 16)
    r_q = sat(round_shift(w_i * x_q + w_q * x_i, WEIGHT_FRAC), 16)
    e_i = d_i - r_i
    e_q = d_q - r_q
    out_e_i = sat(e_i, 12)
    out_e_q = sat(e_q, 12)
    out_r_i = sat(r_i, 12)
    out_r_q = sat(r_q, 12)
    e_i = sat(e_i, 16)
    e_q = sat(e_q, 16)

    # k = P' conj(x) on the block-normalized x
    x_shift = min(redundant_sign_bits(x_i), redundant_sign_bits(x_q))
    k_i = round_shift(p_new * (x_i << x_shift), 9)
    k_q = round_shift(p_new * -(x_q << x_shift), 9)

    # w' = w + k e
    w_shift = e_new + x_shift - 9
    assert w_shift >= 1
    sum_i = k_i * e_i - k_q * e_q
    sum_q = k_i * e_q + k_q * e_i
    w_new_i = sat(w_i + round_shift(sum_i, w_shift), WEIGHT_BITS)
    w_new_q = sat(w_q + round_shift(sum_q, w_shift), WEIGHT_BITS)

    # S' = S + (|r|^2 - S) 2^-m
    r_power = out_r_i * out_r_i + out_r_q * out_r_q
    diff = r_power - (smooth << S_SCALE) + (1 << (smooth_shift + S_SCALE - 1))
    smooth_new = min((1 << S_BITS) - 1, smooth + (diff >> (smooth_shift + S_SCALE)))

    out = (out_e_i & 0xFFF) << OUT_CORR_I
    out |= (out_e_q & 0xFFF) << OUT_CORR_Q
    out |= (out_r_i & 0xFFF) << OUT_EST_I
    out |= (out_r_q & 0xFFF) << OUT_EST_Q
    out |= tone << OUT_TONE
    out |= line << OUT_LINE
    out |= 1 << OUT_CORRECTED
    out |= symbol_start << OUT_SYMBOL_START

    if not active:
        return out, state
    new_state = pack_state(1, w_new_i, w_new_q, p_new - (1 << 12), e_new, smooth_new)
    return out, new_state


def state_value(word):
    """Real values of a state word: (enable, w, P, S in LSB^2)."""
    st = unpack_state(word)
    w = complex(st["w_i"], st["w_q"]) / (1 << WEIGHT_FRAC)
    p = (1 + st["p_frac"] / 4096.0) * 2.0 ** -st["p_exp"]
    return st["enable"], w, p, st["smooth"] << S_SCALE

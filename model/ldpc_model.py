# ==============================================================================
# ldpc_model.py : bit-exact reference model of ldpc_dec
# ==============================================================================

import sys
from pathlib import Path

# code_tables imports gf64 by its bare name, so this folder must be on the path
# also when the model is imported from elsewhere.
_HERE = str(Path(__file__).resolve().parent)
if _HERE not in sys.path:
    sys.path.insert(0, _HERE)

import code_tables  # noqa: E402
import gf64  # noqa: E402

# ------------------------------------------------------------------------------
# Sizes
# ------------------------------------------------------------------------------

LAYERS        = 4
CHECKS        = 48
SYMBOLS       = 960
DEGREE        = 10
POST_LEN      = 12
MSG_LEN       = 8
POST_LLR_MAX  = 255
MSG_LLR_MAX   = 63
IN_BEATS      = 360
OUT_BEATS     = 90
BIT_LLRS      = 6 * SYMBOLS

MUL = [[gf64.mul(a, b) for b in range(64)] for a in range(64)]
INV = [0] + [gf64.inv(a) for a in range(1, 64)]

# Entries are held internally as the key {LLR, symbol} (LLR << 6 | symbol),
# so that sorting the integers sorts by (LLR, symbol).


def _pack(entries):
    return [(llr << 6) | symbol for symbol, llr in entries]


def _unpack(keys):
    return [(key & 63, key >> 6) for key in keys]


# ------------------------------------------------------------------------------
# Intrinsic list
# ------------------------------------------------------------------------------

def _intrinsic(llrs6, length=POST_LEN, llr_bits=4):
    limit = 1 << (llr_bits - 1)
    hard = 0
    magnitudes = []
    for bit, llr in enumerate(llrs6):
        if not -limit <= llr <= limit - 1:
            raise ValueError(f"bit LLR {llr} outside {-limit}..{limit - 1}")
        if llr < 0:
            hard |= 1 << bit
        magnitudes.append(-llr if llr < 0 else llr)

    metric = [0] * 64
    for diff in range(1, 64):
        low = (diff & -diff).bit_length() - 1
        metric[diff] = metric[diff & (diff - 1)] + magnitudes[low]

    keys = sorted((metric[symbol ^ hard] << 6) | symbol for symbol in range(64))
    return keys[:length]


def intrinsic_list(llrs6):
    if len(llrs6) != 6:
        raise ValueError("six bit LLRs expected")
    return _unpack(_intrinsic(llrs6))


# ------------------------------------------------------------------------------
# Edge lane, variable-to-check list
# ------------------------------------------------------------------------------

def _saturated(keys):
    return [(min(key >> 6, POST_LLR_MAX) << 6) | (key & 63) for key in keys]


def _cn_lane(posterior, old_message, h, offset_c, length=MSG_LEN, clipped=False):
    if old_message is None:
        q = [key >> 6 for key in posterior]
    else:
        lookup = {}
        for key in reversed(old_message):
            lookup[key & 63] = key >> 6
        missing = (old_message[-1] >> 6) + offset_c
        q = []
        for key in posterior:
            difference = (key >> 6) - lookup.get(key & 63, missing)
            q.append(max(difference, 0) if clipped else difference)

    # Both lists are sorted on q - m, up to 381, and saturated at 255 only
    # afterwards, so that saturated entries keep the order of their q.
    least = min(q)
    to_variable = sorted(((value - least) << 6) | (key & 63) for value, key in zip(q, posterior))
    row = MUL[h]
    to_ecn = sorted(((value - least) << 6) | row[key & 63] for value, key in zip(q, posterior))
    return _saturated(to_variable), _saturated(to_ecn[:length])


def cn_lane(P, R_old, h, first_iter, offset_c):
    _check_list(P, POST_LEN, POST_LLR_MAX)
    if first_iter:
        old = None
    else:
        _check_list(R_old, MSG_LEN, MSG_LLR_MAX)
        old = _pack(R_old)
    to_variable, to_ecn = _cn_lane(_pack(P), old, h, offset_c)
    return _unpack(to_variable), _unpack(to_ecn)


# ------------------------------------------------------------------------------
# Elementary check node and network
# ------------------------------------------------------------------------------

def _ecn(a_list, b_list, bubble_rows=2):
    rows = a_list[:bubble_rows]
    pointer = [0] * len(rows)
    out = []
    for _ in range(len(b_list)):
        best = None
        best_row = 0
        for row in range(len(rows)):
            if pointer[row] >= len(b_list):
                continue
            a = rows[row]
            b = b_list[pointer[row]]
            llr = (a >> 6) + (b >> 6)
            if llr > POST_LLR_MAX:
                llr = POST_LLR_MAX
            key = (llr << 6) | ((a ^ b) & 63)
            # strict compare: on an equal key, row 0 wins
            if best is None or key < best:
                best = key
                best_row = row
        out.append(best)
        pointer[best_row] += 1
    return out


def ecn(A, B):
    _check_list(A, MSG_LEN, POST_LLR_MAX)
    _check_list(B, MSG_LEN, POST_LLR_MAX)
    return _unpack(_ecn(_pack(A), _pack(B)))


def _check_network(to_ecn, bubble_rows=2, partial_on_rows=False):
    def chain(partial, edge_list):
        if partial_on_rows:
            return _ecn(partial, edge_list, bubble_rows)
        return _ecn(edge_list, partial, bubble_rows)

    forward = [to_ecn[0]]
    for k in range(1, DEGREE - 1):
        forward.append(chain(forward[k - 1], to_ecn[k]))

    backward = [None] * DEGREE
    backward[DEGREE - 1] = to_ecn[DEGREE - 1]
    for k in range(DEGREE - 2, 0, -1):
        backward[k] = chain(backward[k + 1], to_ecn[k])

    merged = [backward[1]]
    for j in range(1, DEGREE - 1):
        merged.append(_ecn(forward[j - 1], backward[j + 1], bubble_rows))
    merged.append(forward[DEGREE - 2])
    return merged


def check_network(U_list):
    if len(U_list) != DEGREE:
        raise ValueError("ten lists expected")
    for entries in U_list:
        _check_list(entries, MSG_LEN, POST_LLR_MAX)
    return [_unpack(w) for w in _check_network([_pack(u) for u in U_list])]


def _new_message(merged, h):
    row = MUL[INV[h]]
    out = []
    for key in merged:
        llr = key >> 6
        if llr > MSG_LLR_MAX:
            llr = MSG_LLR_MAX
        out.append((llr << 6) | row[key & 63])
    return out


def new_message(W, h):
    _check_list(W, MSG_LEN, POST_LLR_MAX)
    return _unpack(_new_message(_pack(W), h))


# ------------------------------------------------------------------------------
# Posterior update
# ------------------------------------------------------------------------------

def _post_lane(to_variable, message, offset_v, offset_c):
    lookup = {key & 63: key >> 6 for key in to_variable}
    v_missing = (to_variable[-1] >> 6) + offset_v
    if v_missing > POST_LLR_MAX:
        v_missing = POST_LLR_MAX

    # Candidates are 9-bit sums and saturate only after normalisation, so
    # that entries beyond 255 keep their order.
    best = {}
    for key in message:
        symbol = key & 63
        llr = (key >> 6) + lookup.get(symbol, v_missing)
        if symbol not in best or llr < best[symbol]:
            best[symbol] = llr

    message_symbols = {key & 63 for key in message}
    shift = (message[-1] >> 6) + offset_c
    for key in to_variable:
        symbol = key & 63
        if symbol not in message_symbols:
            best[symbol] = (key >> 6) + shift

    # selection and normalisation
    keys = sorted((llr << 6) | symbol for symbol, llr in best.items())[:len(to_variable)]
    base = keys[0] >> 6
    out = []
    for key in keys:
        llr = (key >> 6) - base
        if llr > POST_LLR_MAX:
            llr = POST_LLR_MAX
        out.append((llr << 6) | (key & 63))
    return out


def post_lane(V, R_new, offset_v, offset_c):
    _check_list(V, POST_LEN, POST_LLR_MAX)
    _check_list(R_new, MSG_LEN, MSG_LLR_MAX)
    return _unpack(_post_lane(_pack(V), _pack(R_new), offset_v, offset_c))


# ------------------------------------------------------------------------------
# Argument checks
# ------------------------------------------------------------------------------

def _check_list(entries, length, llr_max):
    if entries is None or len(entries) != length:
        raise ValueError(f"list of {length} entries expected")
    for symbol, llr in entries:
        if not 0 <= symbol < 64 or not 0 <= llr <= llr_max:
            raise ValueError(f"entry ({symbol}, {llr}) out of range")


def _check_parameters(max_iter, offset_v, offset_c):
    if not 0 <= max_iter < 32:
        raise ValueError("MAX_ITER is a 5-bit field")
    if not 0 <= offset_v < 64 or not 0 <= offset_c < 64:
        raise ValueError("offsets are 6-bit fields")


# ------------------------------------------------------------------------------
# Codeword decode
# ------------------------------------------------------------------------------

_ROWS = None


def _rows():
    global _ROWS
    if _ROWS is None:
        _ROWS = code_tables.check_rows(code_tables.tables())
    return _ROWS


def decode(frame_llrs, max_iter=10, offset_v=16, offset_c=0, trace=None, *,
           clipped_difference=False, partial_on_rows=False, bubble_rows=2,
           post_length=POST_LEN, message_length=MSG_LEN, llr_bits=4):
    """Decode 5,760 bit LLRs. trace, when given, is called once for every
    post_lane with (layer count, V, R_new) as internal keys.

    The keyword-only options depart from the specified algorithm for
    decoding studies, and their defaults are the specified algorithm.
    clipped_difference sets a negative edge-lane difference to 0, and
    partial_on_rows puts the partial list on the bubble rows of the forward
    and backward chains, as the algorithm did before run 12."""
    if len(frame_llrs) != BIT_LLRS:
        raise ValueError(f"{BIT_LLRS} bit LLRs expected")
    _check_parameters(max_iter, offset_v, offset_c)
    if not 2 <= bubble_rows <= message_length <= post_length <= 64:
        raise ValueError("need 2 <= bubble_rows <= message_length <= post_length <= 64")

    rows = _rows()
    posterior = [_intrinsic(frame_llrs[6 * i:6 * i + 6], post_length, llr_bits) for i in range(SYMBOLS)]
    messages = [None] * (LAYERS * CHECKS)
    limit = LAYERS * max(max_iter, 1)

    layers = 0
    clean_run = 0
    per_layer_clean = []
    converged = False
    while True:
        layer = layers % LAYERS
        clean = True
        for check in range(CHECKS):
            index = layer * CHECKS + check
            edges = rows[index]
            old = messages[index]

            # lists read and syndrome
            lists = [posterior[symbol] for symbol, _ in edges]
            syndrome = 0
            for (_, h), entries in zip(edges, lists):
                syndrome ^= MUL[h][entries[0] & 63]
            if syndrome:
                clean = False

            # variable-to-check lists
            to_variable = []
            to_ecn = []
            for j, ((_, h), entries) in enumerate(zip(edges, lists)):
                v, u = _cn_lane(entries, None if old is None else old[j], h, offset_c,
                                message_length, clipped_difference)
                to_variable.append(v)
                to_ecn.append(u)

            # check messages
            merged = _check_network(to_ecn, bubble_rows, partial_on_rows)
            new = [_new_message(w, h) for w, (_, h) in zip(merged, edges)]

            # posterior writes
            for j, (symbol, _) in enumerate(edges):
                if trace is not None:
                    trace(layers, to_variable[j], new[j])
                updated = _post_lane(to_variable[j], new[j], offset_v, offset_c)
                if (updated[0] & 63) != (lists[j][0] & 63):
                    clean = False
                posterior[symbol] = updated
            messages[index] = new

        layers += 1
        per_layer_clean.append(clean)
        clean_run = clean_run + 1 if clean else 0
        if clean_run >= LAYERS:
            converged = True
            break
        if layers >= limit:
            break

    return {
        "hard": [entries[0] & 63 for entries in posterior],
        "converged": converged,
        "iterations": (layers + LAYERS - 1) // LAYERS,
        "layers": layers,
        "per_layer_clean": per_layer_clean,
    }


# ------------------------------------------------------------------------------
# Frame formats
# ------------------------------------------------------------------------------

def frame_to_beats(llrs_5760):
    if len(llrs_5760) != BIT_LLRS:
        raise ValueError(f"{BIT_LLRS} bit LLRs expected")
    beats = []
    for beat in range(IN_BEATS):
        word = 0
        for lane in range(16):
            llr = llrs_5760[16 * beat + lane]
            if not -8 <= llr <= 7:
                raise ValueError(f"bit LLR {llr} outside -8..7")
            word |= (llr & 15) << (4 * lane)
        beats.append(word)
    return beats


def beats_to_frame(beats):
    if len(beats) != IN_BEATS:
        raise ValueError(f"{IN_BEATS} beats expected")
    llrs = []
    for word in beats:
        for lane in range(16):
            nibble = (word >> (4 * lane)) & 15
            llrs.append(nibble - 16 if nibble & 8 else nibble)
    return llrs


def hard_to_beats(symbols):
    if len(symbols) != SYMBOLS:
        raise ValueError(f"{SYMBOLS} symbols expected")
    string = 0
    for i, symbol in enumerate(symbols):
        string |= (symbol & 63) << (6 * i)
    mask = (1 << 64) - 1
    return [(string >> (64 * beat)) & mask for beat in range(OUT_BEATS)]


def status_byte(converged, framing_error, iterations):
    if not 0 <= iterations < 32:
        raise ValueError("iterations is a 5-bit field")
    return (1 if converged else 0) | (2 if framing_error else 0) | (iterations << 3)


# ------------------------------------------------------------------------------
# Input stream to output frames
# ------------------------------------------------------------------------------

def run_stream(beats, max_iter=10, offset_v=16, offset_c=0):
    """beats is a list of (llr_data, llr_last). Returns one dict for each
    frame ended, with status, the 90 output words and the decode result
    (None for a framing error). Beats after the last llr_last are ignored."""
    frames = []
    current = []
    for data, last in beats:
        current.append(data)
        if not last:
            continue
        if len(current) == IN_BEATS:
            result = decode(beats_to_frame(current), max_iter, offset_v, offset_c)
            frames.append({
                "status": status_byte(result["converged"], False, result["iterations"]),
                "data": hard_to_beats(result["hard"]),
                "result": result,
            })
        else:
            frames.append({
                "status": status_byte(False, True, 0),
                "data": [0] * OUT_BEATS,
                "result": None,
            })
        current = []
    return frames

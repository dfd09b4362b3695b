# ==============================================================================
# encoder.py : systematic encoder through the parity part
# ==============================================================================

import random
import sys
from pathlib import Path

import numpy as np

_HERE = str(Path(__file__).resolve().parent)
if _HERE not in sys.path:
    sys.path.insert(0, _HERE)

import code_tables  # noqa: E402
import gf64  # noqa: E402

SYMBOLS = code_tables.SYMBOLS
CIRCULANT = code_tables.CIRCULANT

MUL = np.array([[gf64.mul(a, b) for b in range(64)] for a in range(64)], dtype=np.uint8)
INV = np.array([0] + [gf64.inv(a) for a in range(1, 64)], dtype=np.uint8)


class SingularParityError(RuntimeError):
    pass


def _parity_check_matrix(tables):
    rows = code_tables.check_rows(tables)
    matrix = np.zeros((len(rows), SYMBOLS), dtype=np.uint8)
    for index, edges in enumerate(rows):
        for symbol, coef in edges:
            matrix[index, symbol] = coef
    return matrix


def _invert(matrix):
    """Gauss-Jordan inverse over GF(64). Raises SingularParityError when a
    column has no pivot."""
    size = matrix.shape[0]
    work = np.concatenate([matrix, np.eye(size, dtype=np.uint8)], axis=1)
    for column in range(size):
        candidates = np.nonzero(work[column:, column])[0]
        if candidates.size == 0:
            raise SingularParityError(f"parity part is singular at column {column}")
        pivot = column + candidates[0]
        if pivot != column:
            work[[column, pivot]] = work[[pivot, column]]
        work[column] = MUL[INV[work[column, column]], work[column]]

        # clear the column in every other row
        factors = work[:, column].copy()
        factors[column] = 0
        work ^= MUL[factors[:, None], work[column][None, :]]
    return work[:, size:]


def _multiply(matrix, vector):
    return np.bitwise_xor.reduce(MUL[matrix, vector[None, :]], axis=1)


class Encoder:
    def __init__(self, tables=None):
        self.tables = tables if tables is not None else code_tables.tables()
        self.parity_symbols = [c * CIRCULANT + i for c in self.tables["parity"] for i in range(CIRCULANT)]
        parity_set = set(self.parity_symbols)
        self.info_symbols = [s for s in range(SYMBOLS) if s not in parity_set]
        self.check_matrix = _parity_check_matrix(self.tables)
        parity_part = self.check_matrix[:, self.parity_symbols]
        self.parity_inverse = _invert(parity_part)

        # the inverse must give the identity, or the elimination went wrong
        product = np.array([_multiply(parity_part, self.parity_inverse[:, k])
                            for k in range(parity_part.shape[0])]).T
        if not np.array_equal(product, np.eye(parity_part.shape[0], dtype=np.uint8)):
            raise SingularParityError("parity inverse check failed")

    @property
    def info_length(self):
        return len(self.info_symbols)

    def encode(self, info):
        if len(info) != self.info_length:
            raise ValueError(f"{self.info_length} information symbols expected")
        word = np.zeros(SYMBOLS, dtype=np.uint8)
        word[self.info_symbols] = np.array(info, dtype=np.uint8) & 63
        syndrome = _multiply(self.check_matrix, word)
        word[self.parity_symbols] = _multiply(self.parity_inverse, syndrome)
        return [int(s) for s in word]

    def syndrome(self, word):
        return [int(s) for s in _multiply(self.check_matrix, np.array(word, dtype=np.uint8) & 63)]

    def is_codeword(self, word):
        return len(word) == SYMBOLS and not any(self.syndrome(word))

    def random_codeword(self, seed):
        rng = random.Random(seed)
        return self.encode([rng.randrange(64) for _ in range(self.info_length)])


_ENCODER = None


def default_encoder():
    global _ENCODER
    if _ENCODER is None:
        _ENCODER = Encoder()
    return _ENCODER


def encode(info):
    return default_encoder().encode(info)


def is_codeword(word):
    return default_encoder().is_codeword(word)


def random_codeword(seed):
    return default_encoder().random_codeword(seed)

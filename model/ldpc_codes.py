"""Upstream LDPC codes of DOCSIS 3.1.

Base matrices from the DOCSIS 3.1 Physical Layer Specification, section 7.4.3.2. The figures were typed from a
transcription of that section, not from the specification's own pages. Block row 2 of the medium code, which the
transcription had wrong in columns 23 to 30, is as the standard gives it; the other rows are checked only for their
structure (column degrees and the parity part's double diagonal), since the standard's pages are not at hand.
"""

from dataclasses import dataclass

import numpy as np

BLOCK_ROWS = 5

# an entry s puts the one of block row i in column (i + s) mod Z; a dash is an all-zero block
LONG_TABLE = """
     93 271   -  83  26 208 245 200   - 175 331  17  86   - 337   - 238  81   - 307   - 165   -  47  76  73 150 349 139 331 118 345  27 294   - 145 279  97 106 160 143   -   -   -   -
    274 115 329 338 124   - 293   -  69  64 342   -  88 139   - 137 212   - 157 195 357  81 194   1 159  56  72 126 277 156  32 111 175   - 306 224   - 206   -  29 106 334   -   -   -
    134 355 175  24 253 242   - 187  94  26  87 302   - 191 323  22   - 245 294 240  84  76 342 345 174 269 329   - 214   -   -   -   - 218 104  40 197  73 229  63   - 270  72   -   -
      -   - 184  70 247  14  22   7 285  54   - 352  26 108  10 298 123 139 117   - 336  49 202 359 342   - 224 106   - 273 177 245  98 355 178 176 147   - 280   -   -   - 221 208   -
    253 273  90   -   - 151 311 320 339   - 295 148  48  91  62 100 232 146 200 135  12   - 179   -   - 232   -  21 331 313 349  34  97 187  38   - 235  52 170  58   -   -   - 257   0
"""

MEDIUM_TABLE = """
    142 158 113 124  92  44  93  70 172   3  25  44 141 160  50  45 118  84   -  64  66  97   1 115   8 108   -   -  22   -   -   -   -
     54 172 145  28  55  19 159  22  96  12  85   - 128   5 158 120  51 171  65 141   -  42  83   7   -  39 121  84 101 171   -   -   -
     63  11 112 114  61 123  72  55 114  20  53 114  42  33   4  66 163  50  46  17 175   -   -   -  92   -  41 138   -  34  47   -   -
     28 160 102  44   8  84 126   9 169 174 147  24 145   -  26   -   -   -  67  82   4 177 151 131 139 117  36  18   -   -  23   8   -
     52 159  75  74  46  71  42  11 108 153   -  72   - 163   -   9   2 168 158   -   1  49  89  63 179  10  75 161   -   -   - 177  19
"""

SHORT_TABLE = """
      5  14  12   1   2  37  45  26  24   0   3   -  34   7  46  10   -   -   -   -
      0  35   1  26   0  10  16  16  34   4   2  23   0  51   -  49  20   -   -   -
     12  28  22  46   3  16  51   2  25  29  19  18  52   -  37   -  34  39   -   -
      0  51  16  31  13  39  27  33   8  27  53  13   -  52  33   -   -  38   7   -
     36   6   3  51   4  19   4  45  48   9   -  11  22  23  43   -   -   -  14   1
"""


def parse_table(text):
    """Turn a typed table into a list of rows, each a list of shifts with None for an all-zero block."""
    rows = []
    for line in text.strip().splitlines():
        rows.append([None if entry == "-" else int(entry) for entry in line.split()])
    return rows


@dataclass(frozen=True)
class Code:
    """One upstream code: name, length N, information length K, lifting size Z and the base matrix."""

    name: str
    n: int
    k: int
    z: int
    base: tuple

    @property
    def columns(self):
        return self.n // self.z

    @property
    def info_columns(self):
        return self.k // self.z

    @property
    def parity_bits(self):
        return self.n - self.k

    def circulants(self):
        """List of (block row, block column, shift) for every non-empty block, row-major."""
        return [
            (row, column, shift)
            for row, entries in enumerate(self.base)
            for column, shift in enumerate(entries)
            if shift is not None
        ]

    def column_degrees(self):
        """Number of circulants in every block column of the base matrix."""
        return tuple(sum(row[column] is not None for row in self.base) for column in range(self.columns))

    def check_matrix(self):
        """Dense parity-check matrix as uint8 (only meant for tests on the short code or for spot checks)."""
        matrix = np.zeros((BLOCK_ROWS * self.z, self.n), dtype=np.uint8)
        rows = np.arange(self.z)
        for row, column, shift in self.circulants():
            matrix[row * self.z + rows, column * self.z + (rows + shift) % self.z] = 1
        return matrix

    def syndrome(self, codeword):
        """Parity of every check (length 5Z) of a codeword given as N bits."""
        bits = np.asarray(codeword, dtype=np.uint8).reshape(self.columns, self.z)
        syndrome = np.zeros((BLOCK_ROWS, self.z), dtype=np.uint8)
        for row, column, shift in self.circulants():
            syndrome[row] ^= np.roll(bits[column], -shift)
        return syndrome.reshape(-1)


def make_code(name, n, k, z, table):
    base = tuple(tuple(row) for row in parse_table(table))
    if len(base) != BLOCK_ROWS or any(len(row) != n // z for row in base):
        raise ValueError(f"base matrix of the {name} code has the wrong shape")
    if any(shift is not None and not 0 <= shift < z for row in base for shift in row):
        raise ValueError(f"base matrix of the {name} code has a shift out of range")
    return Code(name, n, k, z, base)


CODES = {
    "long": make_code("long", 16200, 14400, 360, LONG_TABLE),
    "medium": make_code("medium", 5940, 5040, 180, MEDIUM_TABLE),
    "short": make_code("short", 1120, 840, 56, SHORT_TABLE),
}

# descriptor code field
CODE_NUMBERS = {"long": 0, "medium": 1, "short": 2}


def get_code(code):
    """Accept a Code or its name and return the Code."""
    if isinstance(code, Code):
        return code
    return CODES[code]

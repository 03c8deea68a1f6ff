"""exp2 segment table: T[k] = round(2^23 * 2^(k/64)), k = 0 to 64.

Run as a script to print the table as SystemVerilog case items, which is how
the constants of rtl/abe_exp2.sv were written and can be compared.
"""

import sys
from decimal import Decimal, getcontext, ROUND_HALF_EVEN

getcontext().prec = 60


def _entry(k):
    value = (Decimal(2) ** (Decimal(k) / Decimal(64))) * (Decimal(2) ** 23)
    rounded = value.to_integral_value(rounding=ROUND_HALF_EVEN)
    if abs(value - rounded) == Decimal("0.5"):
        raise ValueError(f"table entry {k} is a tie")
    return int(rounded)


TABLE = [_entry(k) for k in range(65)]

assert TABLE[0] == 1 << 23
assert TABLE[64] == 1 << 24


def main():
    for k, value in enumerate(TABLE):
        sys.stdout.write(f"{k:2d}: T = 25'd{value};\n")


if __name__ == "__main__":
    main()

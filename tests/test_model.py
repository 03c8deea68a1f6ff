#!/usr/bin/env python3
"""Hold the reference model to the typed cases in tests/cases/model_cases.txt."""

import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import abe_model  # noqa: E402

OPERATIONS = {
    "exp2": abe_model.exp2,
    "sub": abe_model.fp_sub,
    "lane": abe_model.lane,
    "sink": abe_model.sink_update,
    "credit": lambda *operands: credit_word(*abe_model.credit_edge(*operands)),
    "status": abe_model.status_word,
}


def credit_word(count, overflow):
    """The sticky bit in bit 10 above the count, held in 10 bits as in the staging."""
    return (overflow << 10) | (count & 0x3FF)


def main(path):
    failures = 0
    count = 0
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        text = line.split("#", 1)[0].strip()
        if not text:
            continue
        left, arrow, right = text.partition("->")
        words = left.split()
        if not arrow or not words or words[0] not in OPERATIONS:
            print(f"{path}:{number}: cannot parse: {line}")
            return 1
        operands = [int(word, 16) for word in words[1:]]
        expected = int(right.strip(), 16)
        got = OPERATIONS[words[0]](*operands)
        count += 1
        if got != expected:
            failures += 1
            print(f"{path}:{number}: {words[0]} {' '.join(words[1:])}: got {got:x}, expected {expected:x}")
    if count == 0:
        print(f"{path}: no cases")
        return 1
    print(f"model cases: {count - failures} of {count} pass")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1] if len(sys.argv) > 1 else ROOT / "tests/cases/model_cases.txt"))

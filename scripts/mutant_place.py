"""Checks that a mutant list holds a mutant at the same place and with the
same change as a reference row, and that the patch of its proof changes that
line with that compare.

usage: mutant_place.py LIST REFERENCE PATCH
  LIST       a mutant list (mutants.csv of the sign-off's mutant check)
  REFERENCE  a CSV holding the reference row, after comment lines (#)
  PATCH      the patch that the proof applies to a copy of the RTL

The row is found by its number. Its change text must equal the reference's
in full: file, line, compare, signal and cell. The patch must touch that
file at that line, and the line that it removes must hold the quoted compare and equal that line of
the source (read from the working directory).
"""
import csv
import re
import sys
from pathlib import Path


def fail(text):
    sys.exit(f"mutant_place: {text}")


def rows(path):
    if not Path(path).is_file():
        fail(f"no {path}")
    lines = [line for line in Path(path).read_text().splitlines() if not line.startswith("#")]
    table = list(csv.DictReader(lines))
    if not table or "number" not in table[0] or "change" not in table[0]:
        fail(f"{path} has no number and change columns")
    return table


def main():
    if len(sys.argv) != 4:
        fail("usage: mutant_place.py LIST REFERENCE PATCH")
    list_path, reference_path, patch_path = sys.argv[1:]
    reference = rows(reference_path)
    if len(reference) != 1:
        fail(f"{reference_path} must hold one row, not {len(reference)}")
    reference = reference[0]
    number = reference["number"]
    found = [row for row in rows(list_path) if row["number"] == number]
    if len(found) != 1:
        fail(f"{list_path} holds {len(found)} rows numbered {number}")
    row = found[0]
    if row["change"] != reference["change"]:
        fail(f"mutant {number} differs:\n  list:      {row['change']}\n  reference: {reference['change']}")

    match = re.match(r"([^:]+):(\d+): .*?'([^']+)'", row["change"])
    if not match:
        fail(f"cannot read file, line and compare from: {row['change']}")
    source, line, compare = match.group(1), int(match.group(2)), match.group(3)

    patch = Path(patch_path).read_text() if Path(patch_path).is_file() else fail(f"no {patch_path}")
    target = re.search(r"^\+\+\+ [ab]/(\S+)", patch, re.M)
    hunk = re.search(r"^@@ -(\d+)", patch, re.M)
    removed = [text[1:] for text in patch.splitlines() if text.startswith("-") and not text.startswith("---")]
    if not target or not hunk or len(removed) != 1:
        fail(f"{patch_path} is not a one-line patch")
    if not source.endswith("/" + target.group(1)) and source != target.group(1):
        fail(f"{patch_path} changes {target.group(1)}, the mutant is in {source}")
    if int(hunk.group(1)) != line:
        fail(f"{patch_path} changes line {hunk.group(1)}, the mutant is at line {line}")
    if compare not in removed[0]:
        fail(f"the line that {patch_path} changes does not hold '{compare}'")
    source_lines = Path(source).read_text().splitlines() if Path(source).is_file() else fail(f"no {source}")
    if len(source_lines) < line or source_lines[line - 1] != removed[0]:
        fail(f"line {line} of {source} is not the line that {patch_path} removes")
    print(f"mutant_place: mutant {number} of {list_path} is at {source}:{line}, "
          f"'{compare}', as in {reference_path}; {patch_path} changes that line")


if __name__ == "__main__":
    main()

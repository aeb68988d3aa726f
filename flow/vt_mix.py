# ============================================================================
# vt_mix.py : threshold mix of a netlist or placed DEF
# ============================================================================
import re
import sys
from collections import Counter
from pathlib import Path

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
SLVT_LIMIT = 0.32


def masters(path):
    text = Path(path).read_text()
    if path.endswith(".def"):
        section = text[text.find("\nCOMPONENTS"):text.find("END COMPONENTS")]
        return re.findall(r"^\s*-\s+\S+\s+(\S+)", section, flags=re.M)
    return re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+\S+\s*\(", text, flags=re.M)


def main(path):
    counts = Counter()
    for master in masters(path):
        match = re.search(r"_ASAP7_75t_(R|L|SL)$", master)
        if match and not master.startswith(("TAPCELL", "FILLER", "DECAP")):
            counts[FLAVOURS[match.group(1)]] += 1
    total = sum(counts.values())
    print(f"{'flavour':<8}{'cells':>10}{'share':>9}")
    for flavour in ("RVT", "LVT", "SLVT"):
        share = counts[flavour] / total if total else 0.0
        print(f"{flavour:<8}{counts[flavour]:>10}{share:>9.1%}")
    print(f"{'total':<8}{total:>10}")
    if not total:
        print("no standard cells found")
        return 1
    slvt = counts["SLVT"] / total
    print(f"SLVT share {slvt:.1%} against the limit of {SLVT_LIMIT:.0%}: {'met' if slvt <= SLVT_LIMIT else 'MISSED'}")
    return 0 if slvt <= SLVT_LIMIT else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))

# ============================================================================
# vt_turned.py : cells that each layout stage turned to SLVT
# ============================================================================
import re
import sys
from pathlib import Path

PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
BUFFERS = ("BUF", "INV", "CKINV", "HB")


def cells(path):
    """Instance name to master; a DEF's escapes are dropped from the key only."""
    text = Path(path).read_text()
    if path.endswith(".def"):
        section = text[text.find("\nCOMPONENTS"):text.find("END COMPONENTS")]
        found = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section, flags=re.M)
        return {re.sub(r"\\(.)", r"\1", name): (master, name) for name, master in found}
    found = re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+(\S+)\s*\(", text, flags=re.M)
    return {name.lstrip("\\"): (master, name) for master, name in found}


def slvt(entry):
    return entry is not None and entry[0].endswith("_ASAP7_75t_SL") and not entry[0].startswith(PHYSICAL)


def main(level_dir, out, stages):
    files = [f"{level_dir}/synth.v"] + [f"{level_dir}/{stage}.def" for stage in stages] + [f"{level_dir}/final.def"]
    missing = [file for file in files if not Path(file).is_file()]
    if missing:
        print(f"vt-slack: missing {' '.join(missing)}")
        return 1

    final = cells(files[-1])
    previous = cells(files[0])
    lines = []
    for stage, file in zip(stages, files[1:-1]):
        current = cells(file)
        turned = [key for key, entry in current.items() if slvt(entry) and not slvt(previous.get(key))]
        buffers = sum(current[key][0].startswith(BUFFERS) for key in turned)
        still = sum(slvt(final.get(key)) for key in turned)
        present = [final[key][1] for key in turned if key in final]
        print(f"{stage:<10} turned {len(turned):6d}  buffers and inverters {buffers:6d}  "
              f"still SLVT {still:6d}  in the final layout {len(present):6d}")
        lines.append(" ".join([stage, str(len(turned)), str(buffers), str(still)] + present))
        previous = current

    Path(out).write_text("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1], sys.argv[2], sys.argv[3:]))

#!/usr/bin/env python3
# =============================================================================
# banned_liberty.py : Liberty of the banned cells alone
# =============================================================================

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
import kit_update  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="Write the installed kit's Liberty groups of the banned cells.")
    parser.add_argument("--lib", required=True, type=Path, help="installed kit's Liberty file")
    parser.add_argument("--out", required=True, type=Path)
    arguments = parser.parse_args()

    text = arguments.lib.read_text()
    groups = list(kit_update.liberty_groups(text))
    if not groups:
        sys.exit(f"banned_liberty: no cell group in {arguments.lib}")
    kept = [text[start:end] for name, start, end in groups if name in kit_update.BANNED]
    found = {name for name, _, _ in groups if name in kit_update.BANNED}
    if found != set(kit_update.BANNED):
        sys.exit(f"banned_liberty: {arguments.lib} lacks {', '.join(sorted(set(kit_update.BANNED) - found))}")

    # Library header up to the first cell, the banned cells, the closing brace
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text(text[:groups[0][1]] + "".join(kept) + "}\n")
    print(f"banned_liberty: {len(kept)} cells in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

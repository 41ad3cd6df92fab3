# =============================================================================
# eco_design.py : design description of the patched sources
# =============================================================================

import argparse
import json
import re


def bench_defines(path):
    """Macros that a bench makefile passes to Verilator with -D."""
    with open(path) as stream:
        found = re.search(r"^BENCH_DEFINES\s*:?=(.*)$", stream.read(), re.M)
    return [word[2:] for word in found.group(1).split() if word.startswith("-D")] if found else []


def moved(path, source):
    """A project path inside the patched tree, where the patch copies it."""
    for folder in ("rtl/", "tb/", "model/"):
        if path.startswith(folder):
            return f"{source}/{path}"
    return path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--base-bench", default="tb/bench.mk")
    parser.add_argument("--source", default="build/eco/src", help="patched tree, from the project's root")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.design) as stream:
        design = json.load(stream)
    design["files"] = [moved(path, args.source) for path in design["files"]]
    bench = design["bench"]
    bench["files"] = [moved(path, args.source) for path in bench["files"]]
    design["model"] = moved(design["model"], args.source)

    # Defines that the patched bench adds, such as the revision flag
    base = bench_defines(args.base_bench)
    added = [name for name in bench_defines(f"{args.source}/tb/bench.mk") if name not in base]
    if added:
        bench["defines"] = list(bench.get("defines") or []) + added

    with open(args.out, "w") as stream:
        json.dump(design, stream, indent=2)
        stream.write("\n")
    print(f"eco_design: {args.out}, sources under {args.source}, bench defines {' '.join(added) or 'none'}")


if __name__ == "__main__":
    main()

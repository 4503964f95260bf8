#!/usr/bin/env python3
"""Design description of the metal-only change's patched copy, from design.json.

The include folders move into the copy too, so that the patched bench
includes its own files and not those of tb/.
"""
import argparse
import json
import sys

COPIED = ("rtl/", "tb/", "model/")


def in_copy(path, source):
    return f"{source}/{path}" if path.startswith(COPIED) else path


def include_folder(path, source):
    if path in (".", "./"):
        return source
    return in_copy(path.rstrip("/") + "/", source).rstrip("/")


def patched(design, source, runs, chained):
    result = json.loads(json.dumps(design))
    result["files"] = [in_copy(path, source) for path in design["files"]]
    result["inc"] = [include_folder(path, source) for path in design["inc"]]
    bench = result["bench"]
    bench["files"] = [in_copy(path, source) for path in bench["files"]]
    bench["inc"] = [include_folder(path, source) for path in bench["inc"]]
    bench["data"] = [in_copy(path, source) for path in bench["data"]]
    for run in runs:
        if run in bench["plusargs"]:
            raise ValueError(f"the run {run} is already in the design's bench")
        bench["plusargs"].append(run)
    for run, test in chained:
        if run not in bench["plusargs"]:
            raise ValueError(f"the design's bench has no run {run}")
        if "+then=" in run:
            raise ValueError(f"the run {run} already has a second test")
        bench["plusargs"][bench["plusargs"].index(run)] = f"{run} +then={test}"
    if result.get("model"):
        result["model"] = in_copy(result["model"], source)
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("source", help="folder of the patched copy of rtl/, tb/ and model/")
    parser.add_argument("out")
    parser.add_argument("--run", action="append", default=[], help="bench run added after the design's")
    parser.add_argument("--then", nargs=2, action="append", default=[], metavar=("RUN", "TEST"),
                        help="a test that follows a run of the design in the same run")
    parser.add_argument("--check", action="store_true", help="compare with OUT instead of writing it")
    args = parser.parse_args()

    try:
        design = json.load(open(args.design))
        text = json.dumps(patched(design, args.source.rstrip("/"), args.run, args.then), indent=2) + "\n"
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"metal design: {error}")
        return 2

    if args.check:
        try:
            old = open(args.out).read()
        except OSError as error:
            print(f"metal design: {error}")
            return 2
        if old != text:
            print(f"metal design: {args.out} differs from what {args.design} gives, run make metal-design")
            return 1
        print(f"metal design: {args.out} is that of {args.design}")
        return 0

    with open(args.out, "w") as out:
        out.write(text)
    print(f"metal design: {args.out} written from {args.design}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import os
import re
import sys


def parse_models(items):
    models = {}
    for item in items:
        name, sep, files = item.partition("=")
        if not sep or not name or not files:
            raise ValueError(f"--model {item!r} is not NAME=FILE,FILE,...")
        if name in models:
            raise ValueError(f"macro {name} is named twice")
        models[name] = [f for f in files.split(",") if f]
    return models


def rewrite(text, models):
    """Returns the configuration text with the models of the named macros replaced."""
    lines = text.splitlines(keepends=True)
    out = []
    in_macro = False
    current = None
    done = set()
    for line in lines:
        stripped = line.strip()
        if stripped.startswith("["):
            in_macro = stripped == "[[macro]]"
            current = None
        elif in_macro:
            m = re.match(r'name\s*=\s*"([^"]+)"\s*$', stripped)
            if m:
                current = m.group(1)
            elif re.match(r"model\s*=", stripped) and current in models:
                if current in done:
                    raise ValueError(f"macro {current} has two model lines")
                if not stripped.endswith("]"):
                    raise ValueError(f"the model line of {current} is not on one line")
                files = ", ".join(f'"{f}"' for f in models[current])
                line = f"model = [{files}]\n"
                done.add(current)
        out.append(line)
    missing = sorted(set(models) - done)
    if missing:
        raise ValueError("no [[macro]] entry with a model line for " + ", ".join(missing))
    return "".join(out)


def main(argv=None):
    ap = argparse.ArgumentParser(description="Copy a sign-off configuration with other simulation models for its macros.")
    ap.add_argument("--config", required=True, help="the sign-off configuration to copy")
    ap.add_argument("--out", required=True, help="the copy to write")
    ap.add_argument("--model", action="append", default=[], required=True,
                    help="NAME=FILE,FILE,...: the models of macro NAME, in order")
    args = ap.parse_args(argv)
    try:
        models = parse_models(args.model)
        for name, files in models.items():
            for f in files:
                if not os.path.isfile(f):
                    raise ValueError(f"model file {f} of macro {name} is missing")
        with open(args.config) as fh:
            text = rewrite(fh.read(), models)
    except (OSError, ValueError) as err:
        print(f"kit_models_config: {err}", file=sys.stderr)
        return 1
    with open(args.out, "w") as fh:
        fh.write(f"# Written by scripts/kit_models_config.py from {args.config}: only the macro models differ.\n")
        fh.write(text)
    for name, files in models.items():
        print(f"kit_models_config: {name}: {' '.join(files)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

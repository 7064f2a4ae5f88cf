#!/usr/bin/env python3
# ============================================================================
# check_codes.py -- package codes against the model and the datasheet
# ============================================================================
"""Check the flag bits and PPS state codes of the RTL package against the
bit-exact model and the specification, and every other integer constant
that the package and the model both name against the model.

usage: check_codes.py [--package rtl/common/irc_pkg.sv] [--spec doc/specification.rst]

The flag bits are compared with the table of specification section 3.4
and the model's FLAG_ constants, and the PPS state codes with the sentence
that follows that table. Every FLAG_ and PPS_ constant of the package must
be compared with at least one source.
"""

import argparse
import importlib
import re
import sys

MODEL_MODULES = ("irc_model.arith", "irc_model.maps", "irc_model.faults")

# words of the specification's sentence for each PPS state
PPS_WORDS = {
    "PPS_FREE":      r"(\d+)\s+free-running",
    "PPS_LOCKED":    r"(\d+)\s+locked",
    "PPS_FLYWHEEL":  r"(\d+)\s+flywheel",
    "PPS_OUTSIDE":   r"(\d+)\s+PPS\s+outside",
    "PPS_REFERENCE": r"(\d+)\s+reference\s+lost",
}


def package_constants(path):
    constants = {}
    text = re.sub(r"//.*", "", open(path, encoding="utf-8").read())
    for name, value in re.findall(r"localparam\s+(?:int|logic\s*\[[^\]]+\])\s+(\w+)\s*=\s*([^;]+);", text):
        value = value.strip()
        sized = re.fullmatch(r"\d+'d(\d+)", value)
        if sized:
            constants[name] = int(sized.group(1))
        elif re.fullmatch(r"\d+", value):
            constants[name] = int(value)
    return constants


def model_constants():
    sys.path.insert(0, "model")
    constants = {}
    for module_name in MODEL_MODULES:
        module = importlib.import_module(module_name)
        for name, value in vars(module).items():
            if name.isupper() and isinstance(value, int) and not isinstance(value, bool):
                constants.setdefault(name, (value, module_name))
    return constants


def spec_flags(text):
    start = text.find("\n3.4 Flags\n")
    if start < 0:
        raise SystemExit("check_codes: section 3.4 Flags not found")
    flags = {}
    for line in text[start:].splitlines()[1:60]:
        match = re.fullmatch(r"(\d+)\s+([A-Z_]+)\s+.*", line)
        if match:
            flags["FLAG_" + match.group(2)] = int(match.group(1))
    if not flags:
        raise SystemExit("check_codes: no flag table under section 3.4")
    return flags, text[start:start + 4000]


def spec_pps_states(section):
    sentence = re.search(r"The PPS state codes are(.*?)\.\s*\n\s*\n", section, re.S)
    if not sentence:
        raise SystemExit("check_codes: the PPS state sentence of section 3.4 not found")
    states = {}
    for name, pattern in PPS_WORDS.items():
        match = re.search(pattern, sentence.group(1))
        if not match:
            raise SystemExit(f"check_codes: no code for {name} in the PPS state sentence")
        states[name] = int(match.group(1))
    return states


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--package", default="rtl/common/irc_pkg.sv")
    parser.add_argument("--spec", default="doc/specification.rst")
    args = parser.parse_args()

    package = package_constants(args.package)
    model = model_constants()
    flags, section = spec_flags(open(args.spec, encoding="utf-8").read())
    states = spec_pps_states(section)

    errors = []
    compared = {}

    # datasheet
    for name, value in list(flags.items()) + list(states.items()):
        if name not in package:
            errors.append(f"{name} of the specification is not in {args.package}")
        elif package[name] != value:
            errors.append(f"{name} = {package[name]} in the package, {value} in the specification")
        compared.setdefault(name, []).append("specification")

    # model
    for name, value in package.items():
        if name in model:
            expected, where = model[name]
            if value != expected:
                errors.append(f"{name} = {value} in the package, {expected} in {where}")
            compared.setdefault(name, []).append(where)

    for name in package:
        if name.startswith(("FLAG_", "PPS_")) and name not in compared:
            errors.append(f"{name} is compared with nothing")

    for error in errors:
        print("check_codes: " + error)
    print(f"check_codes: {len(compared)} constants compared, {len(errors)} error(s): "
          f"{'pass' if not errors else 'FAIL'}")
    return 0 if not errors else 1


if __name__ == "__main__":
    sys.exit(main())

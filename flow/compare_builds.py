import argparse
import hashlib
import os
import re
import sys
import traceback

SYNTH_DATABASE = "orfs/results/ihp-sg13g2/cirque_cep/base/1_synth.odb"

# A stamp names its inputs by path, which differs between builds made elsewhere; their hashes and
# the stage's settings are compared.
HASHED = re.compile(r"^([0-9a-f]{64})  .*$")


class Unreadable(Exception):
    pass


def checksum(path):
    digest = hashlib.sha256()
    try:
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    return digest.hexdigest()


def stage(build, database, stamp):
    """The database's checksum and the stamp's lines, each None where the build has no such file."""
    database = os.path.join(build, database)
    stamp = os.path.join(build, stamp)
    inputs = None
    if os.path.exists(stamp):
        with open(stamp) as handle:
            inputs = [HASHED.sub(r"\1", line) for line in handle.read().splitlines()]
    return (checksum(database) if os.path.exists(database) else None), inputs


def main():
    parser = argparse.ArgumentParser(description="Compares the stage databases of two flow builds.")
    parser.add_argument("build_a", help="flow build folder (build/flow of a checkout)")
    parser.add_argument("build_b", help="the other build folder")
    parser.add_argument("--outline", action="append", required=True, help="outline to compare, repeatable")
    parser.add_argument("--stages", required=True, help="the outline's stages in flow order")
    options = parser.parse_args()
    for build in (options.build_a, options.build_b):
        if not os.path.isdir(build):
            raise Unreadable(f"{build}: no such build folder")

    stages = [("synth", "synth", SYNTH_DATABASE, "synth.stamp")]
    for outline in options.outline:
        stages += [(outline, f"{outline}/{name}", f"{outline}/{name}.odb", f"{outline}/{name}.stamp")
                   for name in options.stages.split()]

    # STAGE BY STAGE
    print(f"A {options.build_a}\nB {options.build_b}")
    print(f"{'stage':22} {'database A':16} {'database B':16} {'inputs':8} result")
    compared = 0
    differences = []
    for line, name, database, stamp in stages:
        sum_a, inputs_a = stage(options.build_a, database, stamp)
        sum_b, inputs_b = stage(options.build_b, database, stamp)
        if sum_a is None and sum_b is None:
            print(f"{name:22} {'-':16} {'-':16} {'':8} in neither build")
            continue
        compared += 1
        if inputs_a is None or inputs_b is None:
            inputs = "no stamp"
        else:
            inputs = "same" if inputs_a == inputs_b else "differ"
        if sum_a is None or sum_b is None:
            result = f"only in build {'A' if sum_b is None else 'B'}"
        else:
            result = "same" if sum_a == sum_b else "differs"
        if result != "same":
            differences.append((line, name, inputs, result))
        print(f"{name:22} {(sum_a or '-')[:16]:16} {(sum_b or '-')[:16]:16} {inputs:8} {result}")

    # VERDICT
    # Synthesis feeds every outline, so a difference there is the first one of each.
    if not compared:
        print("FAIL: no stage database in either build")
        return 1
    reported = set()
    for line, name, inputs, result in differences:
        if line in reported or "synth" in reported:
            continue
        reported.add(line)
        cause = {"same": "from the same inputs", "differ": "inputs differ"}.get(inputs, "inputs unknown, no stamp")
        print(f"first stage that differs: {name} ({result}, {cause})")
    if differences:
        print(f"FAIL: {len(differences)} of {compared} stages differ")
        return 1
    print(f"PASS: {compared} stages the same")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception:
        traceback.print_exc()
        sys.exit(2)

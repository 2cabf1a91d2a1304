"""Detailed route of the ECO, run again where the router finds a pin without an access point.

An ECO's detailed route on a routed block can stop with DRT-1231 ("Pin INST/PIN does not have access
point") on a net that the ECO did not touch, where a new or moved cell now stands next to the pin. Each
attempt runs the flow's route_resume.tcl on the ECO's database; after a stop on DRT-1231 the pins named
are added to the list (ROUTE_DESTROY_PINS), whose nets lose their wires in the next attempt, and the
route runs again. Any other stop, a stop that names no pin, a pin named twice, or no routed database at
the end fails. --parse LOG only reads one log and prints the pins (exit 0 with pins, 1 without).
"""

import argparse
import os
import re
import subprocess
import sys

PIN = re.compile(r"\[ERROR DRT-1231\] Pin (\S+) does not have access point")
ERROR = re.compile(r"\[ERROR ([A-Z]+-\d+)\]")


def read_log(path):
    """The pins of DRT-1231 stops and the other errors in a route log."""
    try:
        text = open(path, errors="replace").read()
    except OSError as error:
        sys.exit(f"FAIL eco route: cannot read {path}: {error}")
    pins = PIN.findall(text)
    others = [code for code in ERROR.findall(text) if code != "DRT-1231"]
    return pins, others


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--parse", metavar="LOG")
    parser.add_argument("--attempts", type=int, default=3)
    parser.add_argument("--results", help="the ECO variant's results folder")
    parser.add_argument("--logs", help="the ECO variant's log folder")
    parser.add_argument("command", nargs=argparse.REMAINDER,
                        help="the flow's run command, to which the attempt's settings are added")
    args = parser.parse_args()

    if args.parse:
        pins, others = read_log(args.parse)
        for pin in pins:
            print(pin)
        if others:
            print(f"other errors: {' '.join(others)}")
        sys.exit(0 if pins and not others else 1)

    if not (args.results and args.logs and args.command):
        sys.exit("FAIL eco route: give --results, --logs and the run command")
    command = args.command[1:] if args.command[0] == "--" else args.command
    routed = os.path.join(args.results, "5_2_route.odb")
    pin_list = os.path.join(args.results, "eco_route_destroy_pins.txt")
    with open(pin_list, "w") as handle:
        handle.write("# pins without an access point in an earlier attempt: their nets lose their wires\n")
    known = []
    for attempt in range(1, args.attempts + 1):
        if os.path.exists(routed):
            os.remove(routed)
        stem = f"5_2_route_resume_{attempt}"
        log = os.path.join(args.logs, f"{stem}.log")
        if os.path.exists(log):
            os.remove(log)
        print(f"ECO route attempt {attempt}: {len(known)} pins' nets without wires", flush=True)
        # The flow's run target pipes OpenROAD into tee, so its exit status says nothing: the database
        # and the log decide.
        subprocess.run(command + [f"RUN_LOG_NAME_STEM={stem}", f"ROUTE_DESTROY_PINS={pin_list}"])
        pins, others = read_log(log)
        if os.path.exists(routed) and not pins and not others:
            print(f"ECO route: routed in attempt {attempt}")
            return
        if others or not pins:
            sys.exit(f"FAIL eco route: attempt {attempt} stopped without a routed database "
                     f"({' '.join(others) if others else 'no DRT-1231 pin named'}), see {log}")
        repeated = sorted(set(pins) & set(known))
        if repeated:
            sys.exit(f"FAIL eco route: pins still without access after their nets lost their wires: "
                     f"{' '.join(repeated)}")
        known.extend(pins)
        with open(pin_list, "a") as handle:
            handle.write("\n".join(pins) + "\n")
        print(f"ECO route attempt {attempt} stopped on DRT-1231 at {' '.join(pins)}")
    sys.exit(f"FAIL eco route: not routed after {args.attempts} attempts")


if __name__ == "__main__":
    main()

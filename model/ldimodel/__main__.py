# Command line

import argparse
import sys


def main(argv=None):
    parser = argparse.ArgumentParser(prog="ldimodel")
    commands = parser.add_subparsers(dest="command", required=True)

    accept = commands.add_parser("accept", help="acceptance run on generated panels")
    accept.add_argument("--grid", type=int, required=True)
    accept.add_argument("--fiducials", type=int, default=1024)
    accept.add_argument("--panels", type=int, default=20)
    accept.add_argument("--seed", type=int, default=1)
    accept.add_argument("--profile", choices=("pcb", "fanout"), default="pcb")
    accept.add_argument("--checks", type=int, default=5000)
    accept.add_argument("--stride", type=int, default=32)
    accept.add_argument("--out")
    accept.add_argument("--fault", action="store_true",
                        help="add +-40 px to c0x of alternate zones to show the bars fail")

    stimulus = commands.add_parser("stimulus", help="write testbench cases")
    stimulus.add_argument("--out", required=True)
    stimulus.add_argument("--all", action="store_true")
    stimulus.add_argument("cases", nargs="*")

    examples = commands.add_parser("examples", help="degenerate and window-limit examples")
    examples.add_argument("--fault", action="store_true",
                          help="spread the collinear set and lower zone (2, 0) to show the checks fail")

    verify = commands.add_parser("verify", help="read a case folder back and check it")
    verify.add_argument("folders", nargs="+")

    crosscheck = commands.add_parser("crosscheck", help="vectorized against exact paths")
    crosscheck.add_argument("--seed", type=int, default=1)
    crosscheck.add_argument("--lines", type=int, default=24)
    crosscheck.add_argument("--fault", action="store_true",
                            help="corrupt one descriptor to show that the check fails")

    args = parser.parse_args(argv)
    if args.command == "accept":
        from . import accept as module
    elif args.command == "stimulus":
        from . import stimulus as module
    elif args.command == "examples":
        from . import examples as module
    elif args.command == "verify":
        from . import verify as module
    else:
        from . import crosscheck as module
    return module.main(args)


if __name__ == "__main__":
    sys.exit(main())

import argparse
import sys

from .injection import close_cases, format_close, format_table, injection_table, prbs_rows
from .vectors import write_all


def main(argv):
    parser = argparse.ArgumentParser(prog="python3 -m model")
    commands = parser.add_subparsers(dest="command", required=True)
    commands.add_parser("table", help="print the injection table and close-injection cases")
    vectors = commands.add_parser("vectors", help="write the test vectors")
    vectors.add_argument("directory", nargs="?", default="tests/cases")
    arguments = parser.parse_args(argv)

    if arguments.command == "vectors":
        write_all(arguments.directory)
        return 0

    rows = injection_table()
    print("\n".join(format_table(rows)))
    print()
    for name, locked, errors in prbs_rows():
        print("%s one flipped bit: checker locked %s, %d error" % (name, "yes" if locked else "no", errors))
    print()
    print("\n".join(format_close(close_cases())))
    mismatches = [row for row in format_table(rows) if row.endswith("NO")]
    return 1 if mismatches else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))

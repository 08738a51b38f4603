#!/usr/bin/env python3
import re
import sys


def plain_names(path):
    # The simulator escapes the dots and dollars of flat instance names, which
    # the timer then fails to find. Brackets stay escaped, as in the DEF.
    text = open(path).read()
    open(path, "w").write(re.sub(r"\\([^\[\]])", r"\1", text))


if __name__ == "__main__":
    plain_names(sys.argv[1])

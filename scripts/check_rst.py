#!/usr/bin/env python3
# ==========================================================================
# check_rst.py  the project's reStructuredText documents parse cleanly
# ==========================================================================
#
# Each file is parsed as a document. Any message of warning level or above
# (a short title line, a malformed table, an unknown role) fails the file.
# Without the parser the check cannot run, and fails.

import io
import sys

try:
    import docutils.core
    import docutils.utils
except ImportError:
    sys.exit("check_rst: FAIL, the reStructuredText parser (python3-docutils) is missing")


def messages(path):
    stream = io.StringIO()
    with open(path, encoding="utf-8") as handle:
        text = handle.read()
    try:
        docutils.core.publish_doctree(
            text, source_path=path,
            settings_overrides={"warning_stream": stream, "report_level": 2,
                                "halt_level": 5, "file_insertion_enabled": False})
    except docutils.utils.SystemMessage as error:
        return [str(error)]
    return [line for line in stream.getvalue().splitlines() if line.startswith(path + ":")]


def main():
    paths = sys.argv[1:]
    if not paths:
        sys.exit("check_rst: FAIL, no file given")
    failed = 0
    for path in paths:
        found = messages(path)
        for line in found:
            print("check_rst: %s" % line)
        failed += bool(found)
    if failed:
        sys.exit("check_rst: FAIL, %d of %d files have markup errors" % (failed, len(paths)))
    print("check_rst: PASS, %d files" % len(paths))


if __name__ == "__main__":
    main()

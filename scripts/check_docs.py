#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_docs.py : every reStructuredText document builds without a warning
# ------------------------------------------------------------------------------
import os
import sys

NAME = "check_docs"
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SKIPPED = {".git", "build"}


def finish(verdict, message):
    print(f"{verdict} {NAME}: {message}")
    sys.exit(0 if verdict == "PASS" else 1)


try:
    import docutils
    import docutils.core
    import docutils.io
    import docutils.nodes
    import docutils.readers.standalone
except ImportError as error:
    finish("FAIL", f"docutils cannot be imported ({error})")


# ==============================================================================
# documents
# ==============================================================================
# The bad inputs under tests/cases (folders ending in _bad) are checked only
# when named.
def documents(paths):
    found = []
    for path in paths:
        if os.path.isfile(path):
            found.append(path)
            continue
        for folder, subfolders, files in os.walk(path):
            subfolders[:] = sorted(name for name in subfolders
                                   if name not in SKIPPED and not name.endswith("_bad"))
            found += [os.path.join(folder, name) for name in sorted(files) if name.endswith(".rst")]
    return found


class Reader(docutils.readers.standalone.Reader):
    """Standalone reader that hands every system message to a list."""

    def __init__(self, messages):
        super().__init__()
        self.messages = messages

    def new_document(self):
        document = super().new_document()
        document.reporter.attach_observer(self.messages.append)
        return document


# Code blocks are built without Pygments, so the check does not depend on it
# being installed. Docutils itself takes code-block as a name of code.
SETTINGS = {
    "report_level": 5,
    "halt_level": 5,
    "syntax_highlight": "none",
    "warning_stream": False,
    "output_encoding": "unicode",
}


def check(path):
    messages = []
    with open(path, encoding="utf-8") as handle:
        text = handle.read()
    publisher = docutils.core.Publisher(reader=Reader(messages), source_class=docutils.io.StringInput,
                                        destination_class=docutils.io.StringOutput)
    publisher.set_components(None, "restructuredtext", "html5")
    publisher.process_programmatic_settings(None, SETTINGS, None)
    publisher.set_source(text, path)
    publisher.set_destination()
    publisher.publish()

    problems = []
    for message in messages:
        if message["level"] < 2:
            continue
        paragraphs = [child.astext() for child in message.children
                      if isinstance(child, docutils.nodes.paragraph)]
        detail = " ".join(" ".join(paragraphs).split())
        problems.append((message.get("line", "?"), message["type"], detail))

    # A missing picture builds without a message, so images are looked up here.
    folder = os.path.dirname(path)
    for image in publisher.document.findall(docutils.nodes.image):
        uri = image["uri"]
        if "://" not in uri and not os.path.isfile(os.path.join(folder, uri)):
            problems.append((image.line or image.parent.line or "?", "WARNING", f"image file not found: {uri}"))
    return problems


# ==============================================================================
# check
# ==============================================================================
paths = sys.argv[1:] or [ROOT]
missing = [path for path in paths if not os.path.exists(path)]
if missing:
    finish("FAIL", f"no such file or folder: {' '.join(missing)}")
files = documents(paths)
if not files:
    finish("FAIL", f"no .rst document found in {' '.join(paths)}")

failed = 0
count = 0
for path in files:
    shown = os.path.relpath(path)
    try:
        problems = check(path)
    except Exception as error:
        problems = [("?", "ERROR", f"docutils stopped: {type(error).__name__}: {error}")]
    for line, kind, detail in problems:
        print(f"{shown}:{line}: {kind}: {detail}")
        count += 1
    failed += bool(problems)

if count:
    noun = "message" if count == 1 else "messages"
    finish("FAIL", f"{count} {noun} in {failed} of {len(files)} documents (docutils {docutils.__version__})")
finish("PASS", f"{len(files)} documents (docutils {docutils.__version__})")

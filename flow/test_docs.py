import glob
import os

import pytest
from docutils.core import publish_doctree
from docutils.utils import SystemMessage

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
NOTES = sorted(glob.glob(os.path.join(ROOT, "doc", "*.rst")))
# Halt on the first warning, and print none to the terminal
SETTINGS = {"halt_level": 2, "report_level": 5, "file_insertion_enabled": False}


def render(path):
    with open(path) as handle:
        publish_doctree(handle.read(), source_path=path, settings_overrides=SETTINGS)


def test_notes_found():
    assert len(NOTES) > 10


@pytest.mark.parametrize("path", NOTES, ids=[os.path.basename(path) for path in NOTES])
def test_note_renders_without_warning(path):
    render(path)


def test_malformed_table_fails(tmp_path):
    note = tmp_path / "note.rst"
    note.write_text("Note\n====\n\n=====  =====\nA      B\n=====  =====\n1      2  3\n=====\n")
    with pytest.raises(SystemMessage):
        render(str(note))

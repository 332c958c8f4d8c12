from pathlib import Path

import docutils.core
import pytest

DOCS = sorted((Path(__file__).resolve().parent.parent / "doc").glob("*.rst"))


def test_documents_exist():
    assert DOCS


@pytest.mark.parametrize("path", DOCS, ids=lambda path: path.name)
def test_document_parses(path):
    docutils.core.publish_doctree(path.read_text(), source_path=str(path),
                                  settings_overrides={"report_level": 2, "halt_level": 2})

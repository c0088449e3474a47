import hashlib
import json
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "view_manifest.py"
CASES = ROOT / "tests" / "cases" / "view_manifest"
NAMES = ["block.lef", "block.v", "block_slow.lib"]


def git(repo, *args):
    return subprocess.run(["git", "-C", str(repo), "-c", "user.name=pytest", "-c", "user.email=pytest@localhost",
                           "-c", "commit.gpgsign=false", *args],
                          check=True, capture_output=True, text=True).stdout.strip()


@pytest.fixture
def repo(tmp_path):
    path = tmp_path / "repo"
    path.mkdir()
    git(path, "init", "-q")
    (path / "README.md").write_text("block\n")
    git(path, "add", "README.md")
    git(path, "commit", "-q", "-m", "block")
    return path


@pytest.fixture
def folder(tmp_path):
    path = tmp_path / "handoff"
    path.mkdir()
    for name in NAMES:
        shutil.copy(CASES / name, path / name)
    return path


def run(repo, folder, names):
    return subprocess.run([sys.executable, str(SCRIPT), "--level", "block", "--repo", str(repo),
                           "--out", str(folder / "manifest.json"), *(str(folder / name) for name in names)],
                          capture_output=True, text=True)


def test_lists_every_file(repo, folder):
    result = run(repo, folder, NAMES)
    assert result.returncode == 0, result.stderr
    manifest = json.loads((folder / "manifest.json").read_text())
    assert manifest["level"] == "block"
    assert manifest["commit"] == git(repo, "rev-parse", "HEAD")
    assert manifest["clean"] is True
    assert [entry["name"] for entry in manifest["files"]] == NAMES
    for entry in manifest["files"]:
        data = (CASES / entry["name"]).read_bytes()
        assert entry["bytes"] == len(data)
        assert entry["sha256"] == hashlib.sha256(data).hexdigest()


def test_modified_checkout(repo, folder):
    (repo / "README.md").write_text("block, changed\n")
    result = run(repo, folder, NAMES)
    assert result.returncode == 0, result.stderr
    assert json.loads((folder / "manifest.json").read_text())["clean"] is False


def test_missing_file_fails(repo, folder):
    (folder / "block_slow.lib").unlink()
    result = run(repo, folder, NAMES)
    assert result.returncode == 1
    assert "block_slow.lib: missing" in result.stderr
    assert not (folder / "manifest.json").exists()


def test_empty_file_fails(repo, folder):
    (folder / "block.v").write_text("")
    result = run(repo, folder, NAMES)
    assert result.returncode == 1
    assert "block.v: empty" in result.stderr

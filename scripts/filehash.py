"""SHA-256 of a file, read in blocks, for the scripts that compare contents."""

import hashlib


def file_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()

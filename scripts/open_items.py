"""Keys of the open items in signoff/pending: the first word of each line that
is neither blank nor a comment."""

PENDING = "signoff/pending"


def listed_keys(path=PENDING):
    with open(path) as handle:
        return {line.split()[0] for line in handle if line.strip() and not line.startswith("#")}

"""Pieces shared by the layout and hand-off view checks."""


class Report:
    def __init__(self):
        self.failures = []

    def check(self, ok, text):
        print(("pass  " if ok else "FAIL  ") + text)
        if not ok:
            self.failures.append(text)


def tcl_words(text):
    """Words of a Tcl command or list at the outer level. A braced or bracketed word keeps its delimiters."""
    words, depth, word = [], 0, ""
    for char in text:
        if char in "[{":
            depth += 1
        elif char in "]}":
            depth -= 1
        if char.isspace() and depth == 0:
            if word:
                words.append(word)
            word = ""
        else:
            word += char
    if word:
        words.append(word)
    return words


def def_statements(path, sections):
    """Each line outside the named DEF sections as (None, line), and each statement inside one as (section, statement).
    A section's opening and END lines count as outside it, so a reader can stop at the END line."""
    section, statement = None, ""
    with open(path) as text:
        for line in text:
            stripped = line.strip()
            if section is None:
                words = stripped.split()
                if len(words) > 1 and words[0] in sections and words[1].isdigit():
                    section = words[0]
                yield None, stripped
                continue
            if stripped.startswith("END " + section):
                section = None
                yield None, stripped
                continue
            statement += " " + stripped
            if not stripped.endswith(";"):
                continue
            yield section, " ".join(statement.split())
            statement = ""

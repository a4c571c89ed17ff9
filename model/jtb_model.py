# ============================================================================
# jtb_model.py : reference model of the tape builder
# ============================================================================

# ---------------------------------------------------------------- classes
EMPTY = 0
OBJECT_OPEN = 1
OBJECT_CLOSE = 2
ARRAY_OPEN = 3
ARRAY_CLOSE = 4
COLON = 5
COMMA = 6
STRING = 7
NUMBER = 8
TRUE = 9
FALSE = 10
NULL = 11

OPENS = (OBJECT_OPEN, ARRAY_OPEN)
CLOSES = (OBJECT_CLOSE, ARRAY_CLOSE)
SCALARS = (STRING, NUMBER)
LITERALS = (TRUE, FALSE, NULL)
VALUES = OPENS + SCALARS + LITERALS
ENTRY_CLASSES = OPENS + CLOSES + SCALARS + LITERALS

# ---------------------------------------------------------------- error flags
OVERFLOW = 1 << 0
UNDERFLOW = 1 << 1
MISMATCH = 1 << 2
SYNTAX = 1 << 3
UNCLOSED = 1 << 4

# ---------------------------------------------------------------- sizes
LANES = 8
STACK_LEVELS = 1024
STACK_WINDOW = 16
COUNT_MAX = (1 << 27) - 1
DEPTH_MASK = (1 << 12) - 1
WORD_MASK = (1 << 32) - 1
DOC_MASK = (1 << 16) - 1

# ---------------------------------------------------------------- register map
REG_ID = 0x0000
REG_CTRL = 0x0004
REG_STATUS = 0x0008
REG_CORE_STATUS = 0x0100
REG_DOC_COUNT = 0x0104
REG_ERR_DOC_COUNT = 0x0108
REG_FIRST_ERR = 0x010C
REG_INDEX_COUNT = 0x0110
REG_ENTRY_COUNT = 0x0114
REG_RECORD_COUNT = 0x0118
REG_STALL_COUNT = 0x011C
REG_PATCH_LATENCY_MAX = 0x0120
REG_MAX_DEPTH = 0x0124
REG_REFILL_COUNT = 0x0128
REG_SPILL_COUNT = 0x012C

ID_VALUE = 0x4A544201
CTRL_RESET = 0x00004001
CTRL_FIELDS = 0x00007F01


def container_type(code):
    return "object" if code in (OBJECT_OPEN, OBJECT_CLOSE) else "array"


# ---------------------------------------------------------------- entry formats
def scalar_entry(code, offset):
    return (code << 60) | (offset & WORD_MASK)


def placeholder_entry(code):
    return (code << 60) | (1 << 59)


def linked_entry(code, count, index):
    return (code << 60) | (min(count, COUNT_MAX) << 32) | (index & WORD_MASK)


def patch_record(entry, target, document):
    return ((document & DOC_MASK) << 96) | ((target & WORD_MASK) << 64) | entry


def entry_class(entry):
    return (entry >> 60) & 0xF


def is_placeholder(entry):
    return entry_class(entry) in OPENS and (entry >> 59) & 1 == 1


# ---------------------------------------------------------------- document
class Document:
    """Result of one document: tape, errors, descriptors and statistics."""

    def __init__(self):
        self.entries = []
        self.error_must = 0
        self.error_may = 0
        self.first_options = 0
        self.scalars = []
        self.max_depth = 0
        self.indexes = 0

    @property
    def error(self):
        return self.error_must != 0

    def record(self, target, number):
        """Patch record that completes the start entry at target."""
        return patch_record(self.entries[target], target, number)

    def close_index(self, target):
        """Tape index of the close that completes the start at target."""
        return self.entries[target] & WORD_MASK


class DocumentChecker:
    """Depth, bracket matching, grammar and tape of one document."""

    def __init__(self):
        self.doc = Document()
        self.depth = 0
        self.stack = []
        self.state = "start"
        self.erred = False

    # error bookkeeping
    def raise_flags(self, must, may=0):
        # A token that raises two flags leaves the first flag open between them.
        if must and not self.erred:
            self.doc.first_options = must
            self.erred = True
        self.doc.error_must |= must
        self.doc.error_may |= may

    def grammar_flag(self):
        if self.erred:
            self.raise_flags(0, SYNTAX)
        else:
            self.raise_flags(SYNTAX)

    def enclosing(self):
        if self.depth == 0:
            return None
        level = self.depth - 1
        if level >= STACK_LEVELS:
            return "unknown"
        return self.stack[level]["type"]

    def after_value(self):
        self.state = "done" if self.depth == 0 else "after"

    def expects_value(self):
        return self.state in ("start", "value", "array_first")

    def expects_key(self):
        return self.state in ("key", "object_first")

    def count_element(self):
        if self.depth == 0 or self.depth - 1 >= STACK_LEVELS:
            return
        top = self.stack[self.depth - 1]
        top["count"] += 1

    # tokens
    def token(self, code, offset):
        if code == EMPTY:
            return
        self.doc.indexes += 1
        if code in OPENS:
            self.open(code)
        elif code in CLOSES:
            self.close(code)
        elif code == COLON:
            if self.state == "colon":
                self.state = "value"
            else:
                self.grammar_flag()
        elif code == COMMA:
            kind = self.enclosing()
            if self.state == "after" and kind == "object":
                self.state = "key"
            elif self.state == "after" and kind == "array":
                self.state = "value"
            else:
                self.grammar_flag()
        elif code == STRING:
            self.doc.entries.append(scalar_entry(code, offset))
            self.doc.scalars.append(offset & WORD_MASK)
            if self.expects_key():
                if self.enclosing() == "object":
                    self.count_element()
                self.state = "colon"
            elif self.expects_value():
                if self.enclosing() == "array":
                    self.count_element()
                self.after_value()
            else:
                self.grammar_flag()
        elif code in (NUMBER,) + LITERALS:
            self.doc.entries.append(scalar_entry(code, offset))
            if code == NUMBER:
                self.doc.scalars.append(offset & WORD_MASK)
            if self.expects_value():
                if self.enclosing() == "array":
                    self.count_element()
                self.after_value()
            else:
                self.grammar_flag()
        else:
            self.grammar_flag()

    def open(self, code):
        index = len(self.doc.entries)
        self.doc.entries.append(placeholder_entry(code))
        flags = 0
        if self.depth >= STACK_LEVELS:
            flags |= OVERFLOW
        grammar_ok = self.expects_value()
        if not grammar_ok and self.erred:
            self.raise_flags(flags, SYNTAX)
        elif not grammar_ok:
            self.raise_flags(flags | SYNTAX)
        else:
            if self.enclosing() == "array":
                self.count_element()
            self.raise_flags(flags)
        if self.depth < STACK_LEVELS:
            kind = container_type(code)
            entry = {"type": kind, "count": 0, "start": index, "code": code}
            if self.depth < len(self.stack):
                self.stack[self.depth] = entry
            else:
                self.stack.append(entry)
        self.depth = (self.depth + 1) & DEPTH_MASK
        self.doc.max_depth = max(self.doc.max_depth, self.depth)
        self.state = "object_first" if code == OBJECT_OPEN else "array_first"

    def close(self, code):
        index = len(self.doc.entries)
        if self.depth == 0:
            # Underflow pops nothing and leaves the depth at zero.
            self.doc.entries.append(linked_entry(code, 0, 0))
            self.raise_flags(UNDERFLOW)
            return
        kind = container_type(code)
        self.depth -= 1
        level = self.depth
        accepted = self.state == "after" or self.state in ("object_first", "array_first")
        if level >= STACK_LEVELS:
            self.doc.entries.append(linked_entry(code, 0, 0))
            if self.erred or not accepted:
                self.raise_flags(0, MISMATCH | SYNTAX)
            else:
                self.raise_flags(0, MISMATCH)
            self.after_value()
            return
        top = self.stack[level]
        mismatch = top["type"] != kind
        empty_ok = (self.state == "object_first" and top["type"] == "object") or (
            self.state == "array_first" and top["type"] == "array")
        if mismatch:
            right_close_ok = self.state == "after" or empty_ok
            if right_close_ok:
                self.raise_flags(MISMATCH)
            elif self.erred:
                self.raise_flags(MISMATCH, SYNTAX)
            else:
                self.raise_flags(MISMATCH | SYNTAX)
        elif not (self.state == "after" or empty_ok):
            self.grammar_flag()
        count = top["count"]
        start = top["start"]
        self.doc.entries[start] = linked_entry(top["code"], count, index)
        self.doc.entries.append(linked_entry(code, count, start))
        self.after_value()

    def end(self):
        if self.depth != 0:
            self.raise_flags(UNCLOSED)
        elif self.state == "start" and not self.erred:
            self.raise_flags(SYNTAX)
        elif self.state != "done":
            self.raise_flags(0, SYNTAX)
        return self.doc


def check_document(tokens):
    """Run one document given as (class, offset) pairs in document order."""
    checker = DocumentChecker()
    for code, offset in tokens:
        checker.token(code, offset)
    return checker.end()


# ---------------------------------------------------------------- descriptor links
def descriptor_transfers(scalars):
    """Transfers (data, keep, last) on link 0 and link 1 for one document."""
    links = ([], [])
    pairs = len(scalars) // 2
    for pair in range(pairs):
        data = scalars[2 * pair] | (scalars[2 * pair + 1] << 32)
        links[pair % 2].append((data, 3, 0))
    following = pairs % 2
    if len(scalars) % 2:
        links[following].append((scalars[-1], 1, 1))
    else:
        links[following].append((0, 0, 1))
    links[1 - following].append((0, 0, 1))
    return links


# ---------------------------------------------------------------- tape beats
def tape_beats(entries):
    """Beats (entries, tkeep, tlast) of one document on the tape stream."""
    beats = []
    count = len(entries)
    rows = max(1, (count + LANES - 1) // LANES)
    for row in range(rows):
        chunk = entries[row * LANES:(row + 1) * LANES]
        keep = 0
        for lane in range(len(chunk)):
            keep |= 0xFF << (8 * lane)
        beats.append((chunk, keep, row == rows - 1))
    return beats


# ---------------------------------------------------------------- core counters
class Core:
    """Core registers as the register port reads them after traffic drains."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.documents = 0
        self.error_documents = 0
        self.first_error = 0
        self.indexes = 0
        self.entries = 0
        self.flags_must = 0
        self.flags_may = 0
        self.max_depth = 0
        self.min_spills = 0
        self.min_refills = 0
        self.deep = False

    def document(self, tokens):
        """Process one document; return its result and document number."""
        doc = check_document(tokens)
        number = self.documents & DOC_MASK
        self.documents = (self.documents + 1) & WORD_MASK
        self.indexes = (self.indexes + doc.indexes) & WORD_MASK
        self.entries = (self.entries + len(doc.entries)) & WORD_MASK
        self.max_depth = max(self.max_depth, doc.max_depth)
        if doc.error:
            self.error_documents = (self.error_documents + 1) & WORD_MASK
            if not self.first_error & (1 << 31):
                self.first_error = (1 << 31) | (doc.first_options << 16) | number
            self.flags_must |= doc.error_must
            self.flags_may |= doc.error_may
        # Lower bounds only: a spill or refill moves at most eight levels.
        if doc.max_depth > STACK_WINDOW:
            self.deep = True
            beyond = (min(doc.max_depth, STACK_LEVELS) - STACK_WINDOW + 7) // 8
            self.min_spills += beyond
            if not doc.error:
                self.min_refills += beyond
        return doc, number

    def registers(self):
        """Expected values; FIRST_ERR[20:16] holds every flag allowed as first."""
        return {
            "DOC_COUNT": self.documents,
            "ERR_DOC_COUNT": self.error_documents,
            "FIRST_ERR": self.first_error,
            "INDEX_COUNT": self.indexes,
            "ENTRY_COUNT": self.entries,
            "FLAGS_MUST": self.flags_must,
            "FLAGS_MAY": self.flags_may,
            "MAX_DEPTH": self.max_depth,
            "MIN_SPILLS": self.min_spills,
            "MIN_REFILLS": self.min_refills,
            "DEEP": int(self.deep),
        }


# ---------------------------------------------------------------- text to indexes
def tokenize(text, base=0):
    """Structural indexes (class, byte offset) of a JSON text."""
    tokens = []
    marks = {"{": OBJECT_OPEN, "}": OBJECT_CLOSE, "[": ARRAY_OPEN, "]": ARRAY_CLOSE,
             ":": COLON, ",": COMMA}
    words = {"t": (TRUE, 4), "f": (FALSE, 5), "n": (NULL, 4)}
    position = 0
    while position < len(text):
        char = text[position]
        if char in marks:
            tokens.append((marks[char], base + position))
            position += 1
        elif char == '"':
            tokens.append((STRING, base + position))
            position += 1
            while text[position] != '"':
                position += 2 if text[position] == "\\" else 1
            position += 1
        elif char in "-0123456789":
            tokens.append((NUMBER, base + position))
            position += 1
            while position < len(text) and text[position] in "0123456789.eE+-":
                position += 1
        elif char in words:
            code, length = words[char]
            tokens.append((code, base + position))
            position += length
        else:
            position += 1
    return [(code, offset & WORD_MASK) for code, offset in tokens]

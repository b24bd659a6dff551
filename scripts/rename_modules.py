#!/usr/bin/env python3
# ============================================================================
# rename_modules.py : RTL copy with its modules and packages renamed
# ============================================================================

import os
import re
import sys

KIT_PREFIXES = ("sg13g2_", "RM_IHPSG13_")
DECLARATIONS = {"module", "macromodule", "package", "interface", "program"}
ENDINGS = {"endmodule", "endpackage", "endinterface", "endprogram"}

# Tokens after which an instance or a declaration may begin
STATEMENT_STARTS = {";", ")", "begin", "end", "else", "generate", "endgenerate"}

KEYWORDS = set("""
accept_on alias always always_comb always_ff always_latch and assert assign
assume automatic before begin bind bins binsof bit break buf bufif0 bufif1
byte case casex casez cell chandle checker class clocking cmos config const
constraint context continue cover covergroup coverpoint cross deassign default
defparam design disable dist do edge else end endcase endchecker endclass
endclocking endconfig endfunction endgenerate endgroup endinterface endmodule
endpackage endprimitive endprogram endproperty endspecify endsequence endtable
endtask enum event eventually expect export extends extern final first_match
for force foreach forever fork forkjoin function generate genvar global highz0
highz1 if iff ifnone ignore_bins illegal_bins implements implies import
incdir include initial inout input inside instance int integer interconnect
interface intersect join join_any join_none large let liblist library local
localparam logic longint macromodule matches medium modport module nand
negedge nettype new nexttime nmos nor noshowcancelled not notif0 notif1 null
or output package packed parameter pmos posedge primitive priority program
property protected pull0 pull1 pulldown pullup pulsestyle_ondetect
pulsestyle_onevent pure rand randc randcase randsequence rcmos real realtime
ref reg reject_on release repeat restrict return rnmos rpmos rtran rtranif0
rtranif1 s_always s_eventually s_nexttime s_until s_until_with scalared
sequence shortint shortreal showcancelled signed small soft solve specify
specparam static string strong strong0 strong1 struct super supply0 supply1
sync_accept_on sync_reject_on table tagged task this throughout time
timeprecision timeunit tran tranif0 tranif1 tri tri0 tri1 triand trior trireg
type typedef union unique unique0 unsigned until until_with untyped use uwire
var vectored virtual void wait wait_order wand weak weak0 weak1 while
wildcard wire with within wor xnor xor
""".split())

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<string>"(?:\\.|[^"\\\n])*")
  | (?P<directive>`\w+)
  | (?P<escaped>\\\S+)
  | (?P<number>(?:\d[\d_]*)?'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ?_]+
              |'[01xXzZ]
              |\d[\d_]*(?:\.\d[\d_]*)?(?:[eE][+-]?\d+)?)
  | (?P<system>\$[A-Za-z_][\w$]*)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<scope>::)
  | (?P<other>.)
""", re.S | re.X)

# Directives that carry no names and change no text
HARMLESS_DIRECTIVES = {"`timescale", "`default_nettype", "`resetall"}


class Token:
    def __init__(self, kind, text, start, line):
        self.kind = kind
        self.text = text
        self.start = start
        self.line = line


def fail(message):
    print(f"rename_modules: {message}", file=sys.stderr)
    sys.exit(1)


def tokenize(path, text):
    tokens = []
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if match is None:
            fail(f"{path}:{line}: cannot read {text[position:position + 20]!r}")
        kind = match.lastgroup
        if kind == "directive" and match.group() not in HARMLESS_DIRECTIVES:
            fail(f"{path}:{line}: directive {match.group()} cannot be followed")
        if kind == "escaped":
            fail(f"{path}:{line}: escaped identifier {match.group()}")
        if kind not in ("space", "comment"):
            tokens.append(Token(kind, match.group(), match.start(), line))
        line += match.group().count("\n")
        position = match.end()
    return tokens


def read_list(source):
    list_path = os.path.join(source, "rtl", "files.f")
    try:
        with open(list_path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {list_path}: {error.strerror}")
    files = []
    for number, raw in enumerate(lines, 1):
        entry = raw.split("//", 1)[0].strip()
        if not entry:
            continue
        if entry.startswith(("-", "+")) or " " in entry:
            fail(f"{list_path}:{number}: option or odd entry {entry!r}")
        if os.path.isabs(entry) or ".." in entry.split("/"):
            fail(f"{list_path}:{number}: {entry} lies outside {source}")
        files.append(entry)
    if not files:
        fail(f"{list_path} lists no files")
    return files


def skip_group(tokens, index, opening, closing):
    """Index after the group that opens at tokens[index], or -1."""
    if index >= len(tokens) or tokens[index].text != opening:
        return -1
    depth = 0
    while index < len(tokens):
        if tokens[index].text == opening:
            depth += 1
        elif tokens[index].text == closing:
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1
    return -1


def instance_type_at(tokens, index):
    """True when tokens[index] names the type of an instance: TYPE [#(...)] NAME [dims] (."""
    if tokens[index].kind != "name" or tokens[index].text in KEYWORDS:
        return False
    previous = tokens[index - 1] if index > 0 else None
    if previous is not None and previous.text not in STATEMENT_STARTS:
        # begin : label
        if not (previous.kind == "name" and index >= 3 and tokens[index - 2].text == ":"
                and tokens[index - 3].text in ("begin", "end", "generate")):
            return False
    after = index + 1
    if after < len(tokens) and tokens[after].text == "#":
        after = skip_group(tokens, after + 1, "(", ")")
        if after < 0:
            return False
    if after >= len(tokens) or tokens[after].kind != "name" or tokens[after].text in KEYWORDS:
        return False
    after += 1
    while after < len(tokens) and tokens[after].text == "[":
        after = skip_group(tokens, after, "[", "]")
        if after < 0:
            return False
    return after < len(tokens) and tokens[after].text == "("


def main():
    if len(sys.argv) != 4:
        fail("usage: rename_modules.py SOURCE SUFFIX OUTPUT (SOURCE holds rtl/files.f)")
    source, suffix, output = sys.argv[1:]
    if not re.fullmatch(r"\w+", suffix):
        fail(f"suffix {suffix!r} is not an identifier part")

    # Sources
    files = read_list(source)
    texts = {}
    tokens = {}
    for entry in files:
        path = os.path.join(source, entry)
        try:
            with open(path) as handle:
                texts[entry] = handle.read()
        except OSError as error:
            fail(f"cannot read {path}: {error.strerror}")
        tokens[entry] = tokenize(path, texts[entry])

    # Declarations
    modules = {}
    packages = {}
    for entry in files:
        stream = tokens[entry]
        for index, token in enumerate(stream):
            if token.text not in DECLARATIONS or (index > 0 and stream[index - 1].text == "import"):
                continue
            name_index = index + 1
            while name_index < len(stream) and stream[name_index].text in ("automatic", "static"):
                name_index += 1
            if name_index >= len(stream) or stream[name_index].kind != "name":
                fail(f"{entry}:{token.line}: {token.text} without a name")
            name = stream[name_index].text
            table = packages if token.text == "package" else modules
            if name in modules or name in packages:
                fail(f"{entry}:{token.line}: {name} is declared twice")
            if name.startswith(KIT_PREFIXES):
                fail(f"{entry}:{token.line}: {name} is declared in the RTL but named as a kit cell")
            table[name] = entry
    if not modules:
        fail(f"no module declared in the files of {source}/rtl/files.f")
    declared = set(modules) | set(packages)

    # Every use of a declared name must be placed, and every instance and
    # package reference must resolve.
    kit_instances = 0
    design_instances = 0
    renamed_uses = {}
    for entry in files:
        stream = tokens[entry]
        places = []
        for index, token in enumerate(stream):
            if token.kind != "name":
                continue
            previous = stream[index - 1].text if index > 0 else ""
            following = stream[index + 1].text if index + 1 < len(stream) else ""
            if following == "::":
                if token.text not in packages and token.text != "std":
                    fail(f"{entry}:{token.line}: package {token.text} is not declared in the RTL")
                if token.text in packages:
                    places.append(index)
                continue
            if instance_type_at(stream, index):
                if token.text in modules:
                    design_instances += 1
                    places.append(index)
                elif token.text.startswith(KIT_PREFIXES):
                    kit_instances += 1
                else:
                    fail(f"{entry}:{token.line}: no declaration for module {token.text}")
                continue
            if token.text not in declared:
                continue
            before = stream[index - 2].text if index > 1 else ""
            if previous in DECLARATIONS or (previous in ("automatic", "static") and before in DECLARATIONS):
                places.append(index)
            elif previous == ":" and before in ENDINGS:
                places.append(index)
            else:
                fail(f"{entry}:{token.line}: cannot tell how {token.text} is used here")
        renamed_uses[entry] = places

    # Renamed copy
    os.makedirs(os.path.join(output, "rtl"), exist_ok=True)
    for entry in files:
        text = texts[entry]
        pieces = []
        last = 0
        for index in renamed_uses[entry]:
            token = tokens[entry][index]
            pieces.append(text[last:token.start])
            pieces.append(token.text + suffix)
            last = token.start + len(token.text)
        pieces.append(text[last:])
        renamed = "".join(pieces)

        for token in tokenize(entry, renamed):
            if token.kind == "name" and token.text in declared:
                fail(f"{entry}:{token.line}: {token.text} left unrenamed")
        target = os.path.join(output, entry)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        with open(target, "w") as handle:
            handle.write(renamed)

    with open(os.path.join(output, "rtl", "files.f"), "w") as handle:
        handle.write(f"// {source}/rtl/files.f with suffix {suffix}, written by scripts/rename_modules.py\n")
        handle.write("".join(f"{entry}\n" for entry in files))

    print(f"rename_modules: {len(files)} files, {len(modules)} modules and {len(packages)} packages "
          f"renamed with {suffix}, {design_instances} design and {kit_instances} kit instances, in {output}")


if __name__ == "__main__":
    main()

# ============================================================================
# section.awk : print one ruled section of a settings file
# ============================================================================

# A section starts at a title line between two rules, and runs to the next.
/^# -{20,}$/ {
    if (title != "") {
        current = title
        title = ""
    } else {
        rule = 1
    }
    next
}
rule && /^# / {
    title = substr($0, 3)
    rule = 0
    next
}
{
    rule = 0
}
current == want

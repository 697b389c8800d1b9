# ===========================================================================
# net_signatures.tcl : 64-pattern logic signatures of nets
# ===========================================================================
# A net's signature is its value under 64 patterns, found from the Liberty
# functions of its fan-in cone. Registers, macros and ports are the leaves,
# each drawn from its name, so that two netlists with the same registers give
# equal signatures to nets of equal function. A register gives its Q value,
# and QN its complement, whatever its scan or drive variant.

namespace eval signatures {
    variable all_ones 0xFFFFFFFFFFFFFFFF
    variable values
    variable functions
    array set values {}
    array set functions {}
}

proc signatures::clear {} {
    variable values
    array unset values
    array set values {}
}

# Leaf value from a name
proc signatures::draw {name} {
    set hash 1469598103934665603
    foreach char [split $name ""] {
        set hash [expr {(($hash ^ [scan $char %c]) * 1099511628211) & 0xFFFFFFFFFFFFFFFF}]
    }
    set hash [expr {(($hash ^ ($hash >> 29)) * 0xBF58476D1CE4E5B9) & 0xFFFFFFFFFFFFFFFF}]
    expr {($hash ^ ($hash >> 32)) & 0xFFFFFFFFFFFFFFFF}
}

# Liberty function of an output pin as a Tcl expression over v(PIN)
proc signatures::function {master pin} {
    variable functions
    set key $master/$pin
    if {![info exists functions($key)]} {
        set lib_pin [lindex [get_lib_pins */$master/$pin] 0]
        if {$lib_pin eq ""} {
            error "no Liberty pin $key"
        }
        set text [get_property $lib_pin function]
        if {$text eq ""} {
            error "Liberty pin $key has no function"
        }
        set expression [string map {* " & " + " | " ! "~" ^ " ^ "} $text]
        regsub -all {\m([A-Za-z_][A-Za-z0-9_]*)\M} $expression {$v(\1)} expression
        set functions($key) $expression
    }
    return $functions($key)
}

proc signatures::net {net} {
    variable values
    variable all_ones
    set name [$net getName]
    if {[info exists values($name)]} {
        return $values($name)
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set values($name) [draw "port [$bterm getName]"]
            return $values($name)
        }
    }
    if {$driver eq ""} {
        error "net $name has no driver"
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    set master_name [$master getName]
    set pin [[$driver getMTerm] getName]
    if {[$master isBlock]} {
        set value [draw "macro [$inst getName]/$pin"]
    } elseif {[$master isSequential]} {
        set value [draw "register [$inst getName]"]
        if {$pin eq "QN"} {
            set value [expr {~$value & $all_ones}]
        } elseif {$pin ne "Q"} {
            set value [draw "register [$inst getName]/$pin"]
        }
    } elseif {[string match TIEHI* $master_name]} {
        set value $all_ones
    } elseif {[string match TIELO* $master_name]} {
        set value 0
    } else {
        array set v {}
        foreach iterm [$inst getITerms] {
            set input [$iterm getNet]
            if {[$iterm isInputSignal] && $input ne "NULL" && [$input getSigType] ni {POWER GROUND}} {
                set v([[$iterm getMTerm] getName]) [net $input]
            }
        }
        set value [expr "([function $master_name $pin]) & $all_ones"]
    }
    set values($name) $value
    return $value
}

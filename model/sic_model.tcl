# ----------------------------------------------------------------------------
# sic_model.tcl  Bit-accurate reference model of Melfi-SIC
# ----------------------------------------------------------------------------

namespace eval sic {
    variable lanes  2
    variable taps   10
    variable chain
    variable seq
    variable bist_done 0

    # Release 1.0 reads STATUS bits 9 and 10 as 0, releases before 1.2
    # leave global address 04h unmapped, and releases before 1.3 read
    # BIST_STATUS bit 2 as 0. The model applies CTRL at sample boundaries,
    # so release 1.4 differs from 1.3 here only in REVISION. Release l3, the
    # three-lane derivative, has release 1.4's function and a REVISION of
    # its own.
    variable release 1.1

    # Ring status codes
    variable DONE  1
    variable BUSY  2
    variable ERROR 3
}

# ----------------------------------------------------------------------------
# Arithmetic
# ----------------------------------------------------------------------------

proc sic::sat {value bits} {
    set high [expr {(1 << ($bits - 1)) - 1}]
    set low  [expr {-(1 << ($bits - 1))}]
    if {$value > $high} {return $high}
    if {$value < $low}  {return $low}
    return $value
}

proc sic::half {shift} {
    if {$shift > 0} {return [expr {1 << ($shift - 1)}]}
    return 0
}

proc sic::signed16 {value} {
    set value [expr {$value & 0xffff}]
    if {$value >= 0x8000} {incr value -0x10000}
    return $value
}

proc sic::unpack {word} {
    list [signed16 [expr {$word >> 16}]] [signed16 $word]
}

proc sic::pack {complex} {
    lassign $complex re im
    expr {(($re & 0xffff) << 16) | ($im & 0xffff)}
}

# ----------------------------------------------------------------------------
# Block setup
# ----------------------------------------------------------------------------

proc sic::block_new {{lane_count 2}} {
    variable lanes
    variable taps
    variable bist_done
    set bist_done 0
    set lanes $lane_count
    set taps  [expr {5 * $lanes}]
    for {set c 0} {$c < 4} {incr c} {
        chain_reset $c
    }
    seq_reset
}

proc sic::zero_taps {} {
    variable taps
    lrepeat [expr {2 * $taps}] {0 0}
}

# Memory clear after rst_n and after BIST
proc sic::chain_clear {c} {
    variable chain
    set chain($c,n)        0
    set chain($c,history)  {}
    set chain($c,delays)   {}
    set chain($c,w)        [zero_taps]
    set chain($c,memory)   [lrepeat 256 0]
    set chain($c,bank)     -1
    set chain($c,recent)   {}
    set chain($c,pending)  {}
}

proc sic::chain_reset {c} {
    variable chain
    chain_clear $c
    foreach field {enable adapt delay step cut tap_index bank_addr bank_lo bank_hi late overflow clipped} {
        set chain($c,$field) 0
    }
}

# BIST leaves every memory cleared and no bank current, configuration kept
proc sic::bist_run {} {
    variable chain
    variable bist_done
    set bist_done 1
    for {set c 0} {$c < 4} {incr c} {
        chain_clear $c
    }
}

# ----------------------------------------------------------------------------
# Tap banks
# ----------------------------------------------------------------------------

proc sic::bank_store {c bank w} {
    variable chain
    for {set j 0} {2 * $j < [llength $w]} {incr j} {
        set low  [pack [lindex $w [expr {2 * $j}]]]
        set high [pack [lindex $w [expr {2 * $j + 1}]]]
        lset chain($c,memory) [expr {16 * $bank + $j}] [expr {($high << 32) | $low}]
    }
}

proc sic::bank_load {c bank} {
    variable chain
    variable taps
    set w {}
    for {set j 0} {$j < $taps} {incr j} {
        set word [lindex $chain($c,memory) [expr {16 * $bank + $j}]]
        lappend w [unpack [expr {$word & 0xffffffff}]] [unpack [expr {$word >> 32}]]
    }
    return $w
}

# ----------------------------------------------------------------------------
# Chain datapath
# ----------------------------------------------------------------------------

# Window entry k of sample n entered with sample n-k, read at the loop delay
# in force then, so a DELAY write takes K+1 samples to fill the window.
proc sic::window_index {c n k} {
    variable chain
    set entered [expr {$n - $k}]
    if {$entered < 0} {return -1}
    expr {$entered - [lindex $chain($c,delays) $entered]}
}

# Transmit sample of polarization p at index m, zero before the clear
proc sic::regressor {c p m} {
    variable chain
    if {$m < 0} {return {0 0}}
    lrange [lindex $chain($c,history) $m] [expr {2 * $p}] [expr {2 * $p + 1}]
}

# One accepted strobe. follows is 1 when this strobe comes exactly ten cycles
# after the previous accepted one. Returns the residual {I Q}.
proc sic::chain_strobe {c rx tx0 tx1 symbol beam follows} {
    variable chain
    variable taps

    # history
    set n $chain($c,n)
    lappend chain($c,history) [concat $tx0 $tx1]
    lappend chain($c,delays) $chain($c,delay)

    # tap set for this sample
    if {$chain($c,enable)} {
        if {$symbol} {
            bank_rule $c $beam
        } else {
            apply_update $c $follows
        }
    }

    # residual
    lassign $rx rx_re rx_im
    if {$chain($c,enable)} {
        set acc_re [expr {$rx_re << 15}]
        set acc_im [expr {$rx_im << 15}]
        for {set p 0} {$p < 2} {incr p} {
            for {set k 0} {$k < $taps} {incr k} {
                lassign [lindex $chain($c,w) [expr {$taps * $p + $k}]] w_re w_im
                lassign [regressor $c $p [window_index $c $n $k]] x_re x_im
                set acc_re [expr {$acc_re - ($w_re * $x_re - $w_im * $x_im)}]
                set acc_im [expr {$acc_im - ($w_re * $x_im + $w_im * $x_re)}]
            }
        }
        set wide_re [expr {($acc_re + (1 << 14)) >> 15}]
        set wide_im [expr {($acc_im + (1 << 14)) >> 15}]
        set e_re [sat $wide_re 16]
        set e_im [sat $wide_im 16]
        if {$e_re != $wide_re || $e_im != $wide_im} {
            set chain($c,overflow) 1
        }
        if {[cut_clips $c $e_re $e_im]} {
            set chain($c,clipped) 1
        }
    } else {
        set e_re $rx_re
        set e_im $rx_im
    }

    # update from this sample
    set update {}
    if {$chain($c,enable) && $chain($c,adapt)} {
        set update [lms_update $c $n $e_re $e_im]
    }
    lappend chain($c,pending) [list $update $follows $symbol]
    set chain($c,pending) [lrange $chain($c,pending) end-2 end]

    # strobe record for the announcement rule
    lappend chain($c,recent) [list $chain($c,enable) $beam $symbol]
    set chain($c,recent) [lrange $chain($c,recent) end-2 end]

    incr chain($c,n)
    list $e_re $e_im
}

# e8 before saturation
proc sic::cut_wide {c e} {
    variable chain
    set cut $chain($c,cut)
    expr {($e + [half $cut]) >> $cut}
}

proc sic::cut_clips {c e_re e_im} {
    set wide_re [cut_wide $c $e_re]
    set wide_im [cut_wide $c $e_im]
    expr {[sat $wide_re 8] != $wide_re || [sat $wide_im 8] != $wide_im}
}

proc sic::lms_update {c n e_re e_im} {
    variable chain
    variable taps
    set step $chain($c,step)
    set e8_re [sat [cut_wide $c $e_re] 8]
    set e8_im [sat [cut_wide $c $e_im] 8]
    set update {}
    for {set p 0} {$p < 2} {incr p} {
        for {set k 0} {$k < $taps} {incr k} {
            lassign [regressor $c $p [window_index $c $n $k]] x_re x_im
            set g_re [expr {$e8_re * $x_re + $e8_im * $x_im}]
            set g_im [expr {$e8_im * $x_re - $e8_re * $x_im}]
            lappend update [list [expr {($g_re + [half $step]) >> $step}] \
                                 [expr {($g_im + [half $step]) >> $step}]]
        }
    }
    return $update
}

# W(n) = W(n-1) + U(n-2) when update n-2 applies. The pending list holds
# {update follows symbol} of samples n-3 to n-1 before this strobe.
proc sic::apply_update {c follows} {
    variable chain
    if {[llength $chain($c,pending)] < 2} {return}
    lassign [lindex $chain($c,pending) end-1] update
    lassign [lindex $chain($c,pending) end] - next_follows next_symbol
    if {$update eq {} || !$next_follows || $next_symbol || !$follows} {return}
    set w {}
    foreach tap $chain($c,w) delta $update {
        lassign $tap w_re w_im
        lassign $delta u_re u_im
        lappend w [list [sat [expr {$w_re + $u_re}] 16] [sat [expr {$w_im + $u_im}] 16]]
    }
    set chain($c,w) $w
}

# Symbol start while enabled. The two updates before it are dropped.
proc sic::bank_rule {c beam} {
    variable chain
    set proper 0
    if {[llength $chain($c,recent)] == 3} {
        set announced [lindex $chain($c,recent) end 1]
        set proper 1
        foreach record $chain($c,recent) {
            lassign $record enabled strobe_beam strobe_symbol
            if {!$enabled || $strobe_symbol || $strobe_beam != $announced} {
                set proper 0
            }
        }
    }
    if {!$proper} {
        set chain($c,late) 1
        return
    }
    set current $chain($c,bank)
    if {$current == $announced} {
        bank_store $c $announced $chain($c,w)
        return
    }
    if {$current >= 0} {
        bank_store $c $current $chain($c,w)
    }
    set chain($c,w)    [bank_load $c $announced]
    set chain($c,bank) $announced
}

# ----------------------------------------------------------------------------
# Chain registers
# ----------------------------------------------------------------------------

# Returns the ring status of a write and applies its effect
proc sic::chain_write {c address value} {
    variable chain
    variable taps
    variable DONE
    variable BUSY
    variable ERROR
    set enabled $chain($c,enable)
    switch -- $address {
        0 {
            set enable [expr {$value & 1}]
            if {$enabled && !$enable} {
                set chain($c,bank) -1
            }
            set chain($c,enable) $enable
            set chain($c,adapt)  [expr {($value >> 1) & 1}]
        }
        1 {
            if {$enabled} {return $BUSY}
            set chain($c,delay) [expr {$value & 0xff}]
        }
        2 {
            if {$enabled} {return $BUSY}
            set chain($c,step) [expr {$value & 0x1f}]
        }
        3 {
            if {$enabled} {return $BUSY}
            set chain($c,cut) [expr {$value & 0xf}]
        }
        4 {
            if {$value & 0x100} {set chain($c,late) 0}
            if {$value & 0x200} {set chain($c,overflow) 0}
            if {$value & 0x400} {set chain($c,clipped) 0}
        }
        5 {
            set chain($c,tap_index) [expr {$value & 0x1f}]
        }
        6 {
            if {$chain($c,tap_index) >= 2 * $taps} {return $ERROR}
            if {$enabled} {return $BUSY}
            lset chain($c,w) $chain($c,tap_index) [unpack $value]
        }
        7 {
            set chain($c,bank_addr) [expr {$value & 0xff}]
        }
        8 {
            set chain($c,bank_lo) [expr {$value & 0xffffffff}]
        }
        9 {
            set chain($c,bank_hi) [expr {$value & 0xffffffff}]
        }
        10 {
            if {$enabled} {return $BUSY}
            if {$value & 1} {
                lset chain($c,memory) $chain($c,bank_addr) \
                    [expr {($chain($c,bank_hi) << 32) | $chain($c,bank_lo)}]
            } else {
                set word [lindex $chain($c,memory) $chain($c,bank_addr)]
                set chain($c,bank_lo) [expr {$word & 0xffffffff}]
                set chain($c,bank_hi) [expr {$word >> 32}]
            }
        }
        default {
            return $ERROR
        }
    }
    return $DONE
}

# Returns {status data mask}. Bits outside mask have no defined value.
proc sic::chain_read {c address} {
    variable chain
    variable taps
    variable release
    variable DONE
    variable ERROR
    set full 0xffffffff
    switch -- $address {
        0  {return [list $DONE [expr {$chain($c,enable) | ($chain($c,adapt) << 1)}] $full]}
        1  {return [list $DONE $chain($c,delay) $full]}
        2  {return [list $DONE $chain($c,step) $full]}
        3  {return [list $DONE $chain($c,cut) $full]}
        4  {
            set valid [expr {$chain($c,bank) >= 0}]
            set status [expr {1 | ($chain($c,enable) << 1) | ($valid << 2) | ($chain($c,late) << 8)}]
            if {$release ne "1.0"} {
                set status [expr {$status | ($chain($c,overflow) << 9) | ($chain($c,clipped) << 10)}]
            }
            if {$valid} {
                return [list $DONE [expr {$status | ($chain($c,bank) << 4)}] $full]
            }
            return [list $DONE $status [expr {$full & ~0xf0}]]
        }
        5  {return [list $DONE $chain($c,tap_index) $full]}
        6  {
            if {$chain($c,tap_index) >= 2 * $taps} {return [list $ERROR 0 0]}
            return [list $DONE [pack [lindex $chain($c,w) $chain($c,tap_index)]] $full]
        }
        7  {return [list $DONE $chain($c,bank_addr) $full]}
        8  {return [list $DONE $chain($c,bank_lo) $full]}
        9  {return [list $DONE $chain($c,bank_hi) $full]}
        10 {return [list $DONE 0 $full]}
    }
    return [list $ERROR 0 0]
}

# ----------------------------------------------------------------------------
# Sequencer
# ----------------------------------------------------------------------------

proc sic::seq_reset {} {
    variable seq
    set seq(beams)     {}
    set seq(since)     -1
    set seq(late)      0
    set seq(short)     0
    set seq(count)     0
}

proc sic::seq_strobe {symbol beam} {
    variable seq
    if {$symbol} {
        if {[llength $seq(beams)] == 4 && [llength [lsort -unique $seq(beams)]] > 1} {
            set seq(late) 1
        }
        if {$seq(since) >= 0 && $seq(since) < 8} {
            set seq(short) 1
        }
        set seq(count) [expr {($seq(count) + 1) & 0xffff}]
        set seq(since) 0
    }
    if {$seq(since) >= 0} {
        incr seq(since)
    }
    lappend seq(beams) $beam
    set seq(beams) [lrange $seq(beams) end-3 end]
}

proc sic::seq_status {} {
    variable seq
    expr {$seq(late) | ($seq(short) << 1) | ($seq(count) << 16)}
}

proc sic::seq_write {value} {
    variable seq
    if {$value & 1} {set seq(late) 0}
    if {$value & 2} {set seq(short) 0}
}

# ----------------------------------------------------------------------------
# Block
# ----------------------------------------------------------------------------

# One strobe on all four chains. rx is a list of four {I Q}, tx0 and tx1 are
# {I Q}. Returns the four residuals.
proc sic::block_strobe {rx tx0 tx1 symbol beam follows} {
    set residuals {}
    for {set c 0} {$c < 4} {incr c} {
        lappend residuals [chain_strobe $c [lindex $rx $c] $tx0 $tx1 $symbol $beam $follows]
    }
    seq_strobe $symbol $beam
    return $residuals
}

# Returns the ring status of a write to target 0 to 4. A BIST start runs the
# whole test at once.
proc sic::block_write {target address value} {
    variable chain
    variable DONE
    variable BUSY
    variable ERROR
    # Hex addresses are made decimal, because the switches compare strings
    set address [expr {$address}]
    if {$target < 4} {
        return [chain_write $target $address $value]
    }
    if {$target != 4} {
        return $ERROR
    }
    switch -- $address {
        0 {
            if {$value & 1} {
                for {set c 0} {$c < 4} {incr c} {
                    if {$chain($c,enable)} {return $BUSY}
                }
                bist_run
            }
            return $DONE
        }
        3 {
            seq_write $value
            return $DONE
        }
    }
    return $ERROR
}

# REVISION: block code 051Ch, then the major and minor release number. The
# derivative is release 1.0 of block code 051Dh.
proc sic::revision {} {
    variable release
    if {$release eq "l3"} {
        return 0x051d0100
    }
    lassign [split $release .] major minor
    expr {(0x051c << 16) | ($major << 8) | $minor}
}

# BIST_STATUS done and, from release 1.3, passed. The model's memories have
# no faults, so every fail bit is 0 and passed follows done.
proc sic::bist_status {} {
    variable bist_done
    variable release
    set passed [expr {$release in {1.0 1.1 1.2} ? 0 : $bist_done}]
    expr {($bist_done << 1) | ($passed << 2)}
}

# BIST_CYCLES is known only as zero before any BIST
proc sic::block_read {target address} {
    variable bist_done
    variable release
    variable DONE
    variable ERROR
    # Hex addresses are made decimal, because the switches compare strings
    set address [expr {$address}]
    if {$target < 4} {
        return [chain_read $target $address]
    }
    if {$target != 4} {
        return [list $ERROR 0 0]
    }
    switch -- $address {
        0 {return [list $DONE 0 0xffffffff]}
        1 {return [list $DONE [bist_status] 0xffffffff]}
        2 {return [list $DONE 0 [expr {$bist_done ? 0xffff0000 : 0xffffffff}]]}
        3 {return [list $DONE [seq_status] 0xffffffff]}
        4 {
            if {$release ni {1.0 1.1}} {return [list $DONE [revision] 0xffffffff]}
        }
    }
    return [list $ERROR 0 0]
}

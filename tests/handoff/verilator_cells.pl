#!/usr/bin/env perl
# ==============================================================
# verilator_cells.pl  kit cell models made fit for Verilator
# ==============================================================

use strict;
use warnings;

my $module;
while (my $line = <>) {
  # Delayed nets tied to their pins
  if ($line =~ /^\s*wire\s+delayed_\w+(\s*,\s*delayed_\w+)*\s*;/) {
    $line =~ s/\bdelayed_(\w+)/delayed_$1 = $1/g;
  }

  # Flop outputs 100 ps after the clock
  $module = "" if $line =~ /^module\b/;
  if (defined $module) {
    $module .= $line;
    if ($line =~ /^endmodule\b/) {
      $module =~ s/^(\s*)(buf|not)(\s*\(Q(_N)?,)/$1$2 #0.1$3/mg if $module =~ /^\s*ihp_dff_/m;
      print $module;
      undef $module;
    }
  } else {
    print $line;
  }
}

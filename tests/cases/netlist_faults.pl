# Faulty copies of the final netlist for its simulations, printed to standard output:
#   scan   the first scan input reaches no flop, so its chain shifts nothing
#   reset  the core reset pin is tied off inside, so the core's registers never leave their unknown start
my ($fault, $path) = @ARGV;
open(my $in, '<', $path) or die "cannot read $path\n";
my $text = do { local $/; <$in> };
my $count;
if ($fault eq 'scan') {
    $count = ($text =~ s/\.SI\(scan_in\[0\]\)/.SI(1'b0)/g);
    if (!$count) {
        # the chain may start behind a buffer: cut the buffer's input instead
        $count = ($text =~ s/\.A\(scan_in\[0\]\)/.A(1'b0)/g);
    }
} elsif ($fault eq 'reset') {
    $count = ($text =~ s/\.(\w+)\(core_rst_n\)/.$1(1'b1)/g);
} else {
    die "unknown fault $fault\n";
}
die "fault $fault found nothing to change in $path\n" unless $count;
print $text;

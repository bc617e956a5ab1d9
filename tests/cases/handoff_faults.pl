# Faulty copies of hand-off views for their read-backs, printed to standard output:
#   lef     the abstract cut off halfway, in the middle of its pins
#   spef    every other net's parasitics left out
#   supply  the first standard cell's VDD pin left open in the supply netlist
#   corner  the SS timing model labelled as the FF one
#   arc     the setup arc of the port given third in a timing model 10 ps late
my ($fault, $path, $port) = @ARGV;
open(my $in, '<', $path) or die "cannot read $path\n";
my $text = do { local $/; <$in> };
my $count;
if ($fault eq 'lef') {
    my @lines = split /^/, $text;
    $count = @lines;
    $text = join '', @lines[0 .. int($count / 2)];
} elsif ($fault eq 'spef') {
    my $net = 0;
    $count = ($text =~ s/(\*D_NET .*?\*END\n)/($net++ % 2) ? '' : $1/gse);
} elsif ($fault eq 'supply') {
    $count = ($text =~ s/^(\s*[A-Za-z0-9_]+_ASAP7_75t_[RLS]+ \S+ \(\.VDD)\(VDD\)/$1()/m);
} elsif ($fault eq 'corner') {
    $count = ($text =~ s/timing model at SS \(/timing model at FF (/);
} elsif ($fault eq 'arc') {
    die "the arc fault needs a port\n" unless defined $port;
    $count = ($text =~ s{(pin\("\Q$port\E"\) \{(?:(?!pin\(").)*?timing_type : setup_rising;)(.*?\n      \}\n)}
        {$1 . later($2)}se);
} else {
    die "unknown fault $fault\n";
}
die "fault $fault found nothing to change in $path\n" unless $count;
print $text;

# Every value of a timing group's tables 10 ps larger
sub later {
    my ($group) = @_;
    $group =~ s{(values\()([^)]*)}{$1 . join('', map { /^-?\d/ ? $_ + 10 : $_ } split(/(-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?)/, $2))}ge;
    return $group;
}

// Corpus files
#include <fstream>
#include <sstream>
#include <stdexcept>

#include "reach_lzo/corpus.hpp"
#include "reach_lzo/model.hpp"

namespace reach_lzo {

std::string classes_path(const std::string& corpus_path) {
  std::string base = corpus_path;
  if (base.size() > 4 && base.compare(base.size() - 4, 4, ".bin") == 0) base.resize(base.size() - 4);
  return base + ".classes";
}

void write_corpus(const std::string& path, const std::vector<CorpusPage>& pages,
                  const std::string& comment) {
  std::ofstream data(path, std::ios::binary);
  std::ofstream classes(classes_path(path));
  if (!data || !classes) throw std::runtime_error("cannot write " + path);
  if (!comment.empty()) classes << "# " << comment << "\n";
  for (const CorpusPage& page : pages) {
    if (page.bytes.size() != PAGE_BYTES) throw std::logic_error("page of wrong size");
    data.write(reinterpret_cast<const char*>(page.bytes.data()), PAGE_BYTES);
    classes << page.page_class;
    if (!page.name.empty()) classes << " " << page.name;
    classes << "\n";
  }
  if (!data || !classes) throw std::runtime_error("write failed for " + path);
}

std::vector<CorpusPage> read_corpus(const std::string& path) {
  std::ifstream data(path, std::ios::binary);
  if (!data) throw std::runtime_error("cannot read " + path);
  std::vector<char> bytes((std::istreambuf_iterator<char>(data)), std::istreambuf_iterator<char>());
  if (bytes.size() % PAGE_BYTES != 0)
    throw std::runtime_error(path + " is not a whole number of 4096-byte pages");

  std::ifstream classes(classes_path(path));
  if (!classes) throw std::runtime_error("cannot read " + classes_path(path));
  std::vector<CorpusPage> pages;
  std::string line;
  while (std::getline(classes, line)) {
    if (line.empty() || line[0] == '#') continue;
    std::istringstream fields(line);
    CorpusPage page;
    fields >> page.page_class >> page.name;
    if (page.page_class.empty()) throw std::runtime_error("unreadable line in " + classes_path(path));
    pages.push_back(page);
  }
  if (pages.size() * PAGE_BYTES != bytes.size())
    throw std::runtime_error(classes_path(path) + " lists " + std::to_string(pages.size()) +
                             " pages, " + path + " holds " + std::to_string(bytes.size() / PAGE_BYTES));
  for (size_t i = 0; i < pages.size(); ++i)
    pages[i].bytes.assign(bytes.begin() + i * PAGE_BYTES, bytes.begin() + (i + 1) * PAGE_BYTES);
  return pages;
}

}  // namespace reach_lzo
